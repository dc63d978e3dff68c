10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000
10140
00004
04189
003c0
00004
04189
00640
00004
04189
f0000
10080
003c0
0369d
10080
003e4
04091
000e0
003c0
0369d
000e0
003e4
04091
00140
003c0
0369d
00140
003e4
04091
001a0
003c0
0369d
001a0
003e4
04091
00200
003c0
0369d
00200
003e4
04091
00260
003c0
0369d
00260
003e4
04091
002c0
003c0
0369d
002c0
003e4
04091
00320
003c0
0369d
00320
003e4
04091
00380
003c0
0369d
00380
003e4
04091
003e0
003c0
0369d
003e0
003e4
04091
00440
003c0
0369d
00440
003e4
04091
004a0
003c0
0369d
004a0
003e4
04091
00500
003c0
0369d
00500
003e4
04091
00560
003c0
0369d
00560
003e4
04091
005c0
003c0
0369d
005c0
003e4
04091
00620
003c0
0369d
00620
003e4
04091
f0000

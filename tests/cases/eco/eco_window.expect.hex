10140
00004
04189
003c0
00004
04189
00640
00004
04189
049c0
00004
04189
04c40
00004
04189
04ec0
00004
04189
f0000
14a50
00380
0381c
04ab0
00380
0381c
04b10
00380
0381c
04b70
00380
0381c
04bd0
00380
0381c
04c30
00380
0381c
04c90
00380
0381c
04cf0
00380
0381c
04d50
00380
0381c
04db0
00380
0381c
04e10
00380
0381c
04e70
00380
0381c
04ed0
00380
0381c
04f30
00380
0381c
04f90
00380
0381c
04fe7
00380
0381c
00080
003e4
04040
000e0
003e4
04040
00140
003e4
04040
001a0
003e4
04040
00200
003e4
04040
00260
003e4
04040
002c0
003e4
04040
00320
003e4
04040
00380
003e4
04040
003e0
003e4
04040
00440
003e4
04040
004a0
003e4
04040
00500
003e4
04040
00560
003e4
04040
005c0
003e4
04040
00620
003e4
04040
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
049c0
00004
04189
04c40
00004
04189
04ec0
00004
04189
f0000
14a50
00380
0381c
04ab0
00380
0381c
04b10
00380
0381c
04b70
00380
0381c
04bd0
00380
0381c
04c30
00380
0381c
04c90
00380
0381c
04cf0
00380
0381c
04d50
00380
0381c
04db0
00380
0381c
04e10
00380
0381c
04e70
00380
0381c
04ed0
00380
0381c
04f30
00380
0381c
04f90
00380
0381c
04fe7
00380
0381c
00080
003e4
04040
000e0
003e4
04040
00140
003e4
04040
001a0
003e4
04040
00200
003e4
04040
00260
003e4
04040
002c0
003e4
04040
00320
003e4
04040
00380
003e4
04040
003e0
003e4
04040
00440
003e4
04040
004a0
003e4
04040
00500
003e4
04040
00560
003e4
04040
005c0
003e4
04040
00620
003e4
04040
f0000

10140
00004
04189
003c0
00004
04189
00640
00004
04189
008c0
00004
04189
f0000
10140
003c0
03f03
003c0
003c0
03f03
00640
003c0
03f03
008c0
003c0
03f03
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
008c0
00004
04189
f0000
10140
003dc
040c2
003c0
003dc
040c2
00640
003dc
040c2
008c0
003dc
040c2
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
008c0
00004
04189
f0000
10140
003dc
040c2
003c0
003dc
040c2
00640
003dc
040c2
008c0
003dc
040c2
f0000

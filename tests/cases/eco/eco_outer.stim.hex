01504c450000004e
020000000000018f
0400000000000001
1000000400000384
1000000500000514
1000000700000001
1000420300000000
1000430300000000
1000440300000000
1000450300000000
1000460300000000
1000480300000000
1000490300000000
10004a0300000000
10004b0300000000
10004c0300000000
10004d0300000000
10004e0300000000
1000470000000214
1000470200000200
1000470300000000
1000400000000230
1000400300000000
10004f000000023a
10004f0300000000
10004100000003e8
100041020000fe00
1000410300000000
1000000100000001
4100000000000001
100000100000000a
100000110000000a
100000120000000a
100000130000000a
100000140000000a
100000150000000a
100000160000000a
100000170000000a
100000180000000a
100000190000000a
1000001a0000000a
1000001b0000000a
1000001c0000000a
1000001d0000000a
1000001e0000000a
1000001f0000000a
0400000000000002
100000100000003c
1000001f0000003c
11000010ffff003c
1100001fffff003c
200000000000005c
2100000000000000
320000000000ea60
2000000000000067
2100000000000000
320000000000ea60
0400000000000003
100000170000000c
11000010ffff003c
1100001fffff003c
2000000000000081
2100000000000000
320000000000ea60
200000000000008c
2100000000000000
320000000000ea60
0400000000000004
1000001000000027
100000170000000a
1000001f000000ff
11000010ffff0027
1100001fffff00ff
20000000000000a6
2100000000000000
320000000000ea60
20000000000000b1
2100000000000000
320000000000ea60
0400000000000005
11000020ffff0018
11000021ffff0000
11000022ffff00c0
11000023ffff0000
11000024ffff0000
11000025ffff0000
11000026ffff0000
11000027ffff0006
11000028ffff0000
11000029ffff0000
30000000000f4240
0300000000000000
8000000000000020
810000c000040010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
00042684c8842604
8200008900000007
00042684c8842604
8500000000000040
8000000000000020
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
810000c000040010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
00042684c8842604
8200008900000007
00042684c8842604
8500000000000040
8000000000000020
810000c000040010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
00042684c8842604
8200008900000007
00042684c8842604
8500000000000040
8000000000000020
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
810000c000040010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
00042684c8842604
8200008900000007
00042684c8842604
8500000000000040
8000000000000020
810000c000040010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
00042684c8842604
8200008900000007
00042684c8842604
8500000000000040
8000000000000020
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
8100001000000010
810000c000040010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
00042684c8842604
8200008900000007
00042684c8842604
8500000000000040

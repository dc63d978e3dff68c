01504c450000004e
02000000000001ab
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
2000000000000068
2100000000000000
320000000000ea60
2000000000000073
2100000000000000
320000000000ea60
0400000000000003
1000000100000004
11000006ffff000a
1000001700000012
11000017ffff0012
1000000100000000
11000017ffff0012
1000000100000001
0400000000000004
200000000000008d
2100000000000000
320000000000ea60
2000000000000098
2100000000000000
320000000000ea60
0400000000000005
1000000100000003
11000017ffff0012
1000000600000030
11000006ffff0030
1100001fffff0030
1000000100000007
1000001f000000ff
1100001fffff00ff
1000000100000001
30000000001e8480
0400000000000006
20000000000000b2
2100000000000000
320000000000ea60
20000000000000bd
2100000000000000
320000000000ea60
11000010ffff0030
11000011ffff0030
11000012ffff0030
11000013ffff0030
11000014ffff0030
11000015ffff0030
11000016ffff0030
11000017ffff0030
11000018ffff0030
11000019ffff0030
1100001affff0030
1100001bffff0030
1100001cffff0030
1100001dffff0030
1100001effff0030
1100001fffff00ff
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

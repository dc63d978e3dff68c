01504c45000000e8
0200000000000160
0400000000000001
1000000400000384
1000000500000514
1000000700000001
1000420300000000
1000430300000000
1000440300000000
1000450300000000
1000460300000000
1000470300000000
1000480300000000
10004a0300000000
10004b0300000000
10004c0300000000
10004d0300000000
10004e0300000000
10004f0300000000
100049000000021c
1000490200000200
1000490300000000
10004000000002d0
1000400300000000
10004100000003e8
100041020000fe00
1000410300000000
1000000100000001
4100000000000001
0400000000000002
100000060000000a
2000000000000037
2100000000000000
320000000000ea60
2000000000000046
0400000000000003
2200000e00000000
30000000000b4aa0
100000190000003c
2100000000000000
320000000000ea60
0400000000000004
100000060000000a
2000000000000073
2100000000000000
320000000000ea60
2000000000000082
0400000000000005
2200000e00000000
30000000000d8108
100000190000003c
2100000000000000
320000000000ea60
30000000000f4240
0300000000000000
8000000000000020
8100050000060010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
00042684c8842604
8200049900000007
00042684c8842604
820004c100000007
00042684c8842604
820004e900000007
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
81000500000100f0
820004a20000005e
26082684c8842604
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
0000c88426082684
8100050000010010
8200000500000061
26082684c8842604
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
2684c88426082684
0000000000000004
8500000000000040
8000000000000020
8100050000060010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
00042684c8842604
8200049900000007
00042684c8842604
820004c100000007
00042684c8842604
820004e900000007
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
81000500000100f0
820004a20000005e
26082684c8842604
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
0000c88426082684
8100050000010010
8200000500000061
26082684c8842604
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
2684c88426082684
26082684c8842608
c88426082684c884
2684c88426082684
0000000000000004
8500000000000040

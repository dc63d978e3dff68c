01504c4500000bb4
0200000000000313
0400000000000001
1000000400000384
1000000500000514
1000000700000001
1000420300000000
1000430300000000
1000440300000000
1000450300000000
1000470300000000
1000480300000000
10004a0300000000
10004b0300000000
10004c0300000000
10004d0300000000
10004e0300000000
10004f0300000000
1000490000000217
1000490200000200
1000490300000000
100046000000021a
1000460300000000
10004000000002d0
1000400300000000
10004100000003e8
100041020000fe00
1000410300000000
1000000100000001
4100000000000001
0400000000000002
100000060000000a
200000000000018d
2100000000000000
320000000000ea60
2000000000000196
2200000b00000000
3000000000000000
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000003
100000060000000a
20000000000001b6
2100000000000000
320000000000ea60
20000000000001bf
2200000b00000000
3000000000001d4c
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000004
100000060000000a
20000000000001df
2100000000000000
320000000000ea60
20000000000001e8
2200000b00000000
3000000000003a98
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000005
100000060000000a
2000000000000208
2100000000000000
320000000000ea60
2000000000000211
2200000b00000000
30000000000057e4
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000006
100000060000000a
2000000000000231
2100000000000000
320000000000ea60
200000000000023a
2200000b00000000
3000000000007530
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000007
100000060000000a
200000000000025a
2100000000000000
320000000000ea60
2000000000000263
2200000b00000000
300000000000927c
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000008
100000060000000a
2000000000000283
2100000000000000
320000000000ea60
200000000000028c
2200000b00000000
300000000000afc8
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000009
100000060000000a
20000000000002ac
2100000000000000
320000000000ea60
20000000000002b5
2200000b00000000
300000000000cd14
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
040000000000000a
100000060000000a
20000000000002d5
2100000000000000
320000000000ea60
20000000000002de
2200000b00000000
300000000000ea60
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
040000000000000b
100000060000000a
20000000000002fe
2100000000000000
320000000000ea60
2000000000000307
2200000b00000000
30000000000107ac
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
040000000000000c
100000060000000a
2000000000000327
2100000000000000
320000000000ea60
2000000000000330
2200000b00000000
30000000000124f8
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
040000000000000d
100000060000000a
2000000000000350
2100000000000000
320000000000ea60
2000000000000359
2200000b00000000
3000000000014244
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
040000000000000e
100000060000000a
2000000000000379
2100000000000000
320000000000ea60
2000000000000382
2200000b00000000
3000000000015f90
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
040000000000000f
100000060000000a
20000000000003a2
2100000000000000
320000000000ea60
20000000000003ab
2200000b00000000
3000000000017cdc
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000010
100000060000000a
20000000000003cb
2100000000000000
320000000000ea60
20000000000003d4
2200000b00000000
3000000000019a28
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000011
100000060000000a
20000000000003f4
2100000000000000
320000000000ea60
20000000000003fd
2200000b00000000
300000000001b774
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000012
100000060000000a
200000000000041d
2100000000000000
320000000000ea60
2000000000000426
2200000b00000000
300000000001d4c0
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000013
100000060000000a
2000000000000446
2100000000000000
320000000000ea60
200000000000044f
2200000b00000000
300000000001f20c
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000014
100000060000000a
200000000000046f
2100000000000000
320000000000ea60
2000000000000478
2200000b00000000
3000000000020f58
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000015
100000060000000a
2000000000000498
2100000000000000
320000000000ea60
20000000000004a1
2200000b00000000
3000000000022ca4
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000016
100000060000000a
20000000000004c1
2100000000000000
320000000000ea60
20000000000004ca
2200000b00000000
30000000000249f0
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000017
100000060000000a
20000000000004ea
2100000000000000
320000000000ea60
20000000000004f3
2200000b00000000
300000000002673c
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000018
100000060000000a
2000000000000513
2100000000000000
320000000000ea60
200000000000051c
2200000b00000000
3000000000028488
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
0400000000000019
100000060000000a
200000000000053c
2100000000000000
320000000000ea60
2000000000000545
2200000b00000000
300000000002a1d4
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
040000000000001a
100000060000000a
2000000000000565
2100000000000000
320000000000ea60
200000000000056e
2200000b00000000
300000000002bf20
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
040000000000001b
100000060000000a
200000000000058e
2100000000000000
320000000000ea60
2000000000000597
2200000b00000000
300000000002dc6c
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
040000000000001c
100000060000000a
20000000000005b7
2100000000000000
320000000000ea60
20000000000005c0
2200000b00000000
300000000002f9b8
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
040000000000001d
100000060000000a
20000000000005e0
2100000000000000
320000000000ea60
20000000000005e9
2200000b00000000
3000000000031704
3500000000000001
1000000600000014
2100000000000000
320000000000ea60
3500000100000000
3600000000000003
30000000000f4240
0300000000000000
8000000000000020
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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
8100008000030010
8200001100000007
00042684c8842604
8200003900000007
00042684c8842604
8200006100000007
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
8100008000010010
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

01504c4500000c02
02000000000003b9
0400000000000001
11000010ffff0010
11000011ffff0010
11000012ffff0010
11000013ffff0010
11000014ffff0010
11000015ffff0010
11000016ffff0010
11000017ffff0010
11000018ffff0010
11000019ffff0010
1100001affff0010
1100001bffff0010
1100001cffff0010
1100001dffff0010
1100001effff0010
1100001fffff0010
11000006ffff0010
0400000000000002
100000110000005a
11000011ffff005a
11000006ffff0010
0400000000000003
1500000000013880
1000001000000103
1000001100000214
1000001200000325
1000001300000436
1000001400000547
1000001500000658
1000001600000769
100000170000087a
100000180000098b
1000001900000a9c
1000001a00000bad
1000001b00000cbe
1000001c00000dcf
1000001d00000ee0
1000001e00000ff1
1000001f00001102
11000010ffff0003
11000011ffff0014
11000012ffff0025
11000013ffff0036
11000014ffff0047
11000015ffff0058
11000016ffff0069
11000017ffff007a
11000018ffff008b
11000019ffff009c
1100001affff00ad
1100001bffff00be
1100001cffff00cf
1100001dffff00e0
1100001effff00f1
1100001fffff0002
11000006ffff0003
11000001ffff0000
11000003ffff0020
11000004ffff0000
11000005ffffffff
11000006ffff0003
11000007ffff0008
0400000000000004
10000006000001ff
11000010ffff00ff
11000011ffff00ff
11000012ffff00ff
11000013ffff00ff
11000014ffff00ff
11000015ffff00ff
11000016ffff00ff
11000017ffff00ff
11000018ffff00ff
11000019ffff00ff
1100001affff00ff
1100001bffff00ff
1100001cffff00ff
1100001dffff00ff
1100001effff00ff
1100001fffff00ff
1000000600000007
1000001000000003
11000006ffff0003
11000011ffff0007
150000000001d4c0
0400000000000005
10000004000007d0
1000000500000834
1000000700000004
100040000000091d
100040010000d29c
100040020000ffe7
1000400300000004
100041000000094a
100041010000d021
100041020000fff1
100041030000fffe
1000420000000946
100042010000d303
100042020000ffd8
1000420300000002
1000430000000a0e
100043010000bb4c
100043020000001b
100043030000ffff
1000440000000b4d
1000440100009920
100044020000ffef
1000440300000002
1000450000000a36
100045010000bf59
1000450200000024
1000450300000002
1000460000000b3b
100046010000a45a
1000460200000004
1000460300000001
1000470000000a13
100047010000c953
100047020000ffdc
1000470300000002
1000480000000c16
100048010000976e
100048020000ffdb
1000480300000004
1000490000000b73
100049010000ab83
100049020000fffa
100049030000fffc
10004a0000000a4e
10004a010000c9eb
10004a0200000006
10004a030000fffe
10004b0000000ae4
10004b010000bfc8
10004b020000fff4
10004b0300000004
10004c0000000a64
10004c010000cd0b
10004c0200000014
10004c0300000000
10004d0000000c11
10004d010000ab1e
10004d020000ffe4
10004d0300000002
10004e0000000a45
10004e010000d2df
10004e020000001f
10004e030000fffc
10004f0000000a58
10004f010000d36b
10004f0200000011
10004f0300000003
1000400400000a71
1000400500009e46
100040060000fff8
1000400700000002
10004104000009eb
100041050000b6f3
1000410600000024
100041070000ffff
100042040000093d
100042050000d4de
100042060000ffda
1000420700000001
10004304000009a6
100043050000c98a
100043060000ffe0
100043070000fffc
1000440400000957
100044050000d5b2
100044060000fffb
1000440700000001
10004504000009f7
100045050000c561
100045060000fffa
1000450700000000
1000460400000aef
100046050000ae7e
100046060000001b
1000460700000003
1000470400000a1e
100047050000c7ac
1000470600000004
100047070000ffff
1000480400000c28
1000480500009722
1000480600000024
1000480700000000
10004904000009db
100049050000d33a
1000490600000008
1000490700000004
10004a0400000b37
10004a050000b5b4
10004a060000ffea
10004a0700000004
10004b0400000a36
10004b050000ce3b
10004b060000ffe2
10004b0700000003
10004c0400000aaf
10004c050000c687
10004c060000001a
10004c0700000002
10004d0400000ae5
10004d050000c3c8
10004d060000ffdb
10004d0700000002
10004e0400000c6a
10004e050000a84b
10004e0600000020
10004e0700000000
10004f0400000ca9
10004f050000a69b
10004f060000001e
10004f0700000001
1000000100000001
1000001000000008
100000110000000c
1000001200000010
1000001300000014
1000001400000018
100000150000001c
1000001600000020
1000001700000024
1000001800000028
100000190000002c
1000001a00000030
1000001b00000034
1000001c00000038
1000001d0000003c
1000001e00000040
1000001f00000044
0400000000000006
2000000000000115
0400000000000007
2200000400000014
11000010ffff0008
11000012ffff0010
11000014ffff0018
11000016ffff0020
11000018ffff0028
1100001affff0030
1100001cffff0038
1100001effff0040
0400000000000008
2200000b00000014
11000011ffff000c
11000013ffff0014
11000015ffff001c
11000017ffff0024
11000019ffff002c
1100001bffff0034
1100001dffff003c
1100001fffff0044
2100000000000000
320000000000ea60
2000000000000339
2100000000000000
320000000000ea60
0400000000000009
11000020ffff0400
11000021ffff0000
11000022ffff2000
11000023ffff0000
11000024ffff0000
11000025ffff0000
11000026ffff0000
11000027ffff0002
11000028ffff0000
11000029ffff0000
30000000000f4240
0300000000000000
8000000000000020
8100018000010010
8200006100000078
00062e94d0802204
01031b6bb88a2d06
09000936838b400d
210401114fa18e37
400a00031a5f996b
6c1b02021665c7ab
9c2e0600073090bd
b6792304052993e5
995e190200042278
8b883a0a0004226d
52bab74f0e020c3e
1350917227050110
0a3a96a751110102
083aa8d6761c0300
063095ca781f0300
8100018000010010
8200006100000078
0008379cc1681802
01031c6bb17f2805
040006286e83440f
2605031b65a27122
450c00021961a377
4d0e0101135dc1af
bd460b010f4fb3b3
b8621602021970dc
9250130200083697
84772f0800062975
57b9aa450c010d40
185c996f23040112
062c83aa60170202
0a3eaacb6a180200
062d90c6781f0300
8100018000010010
8200006100000078
0003217cc98e2c05
01011253a6903709
06000933808b420d
2c070214559c7d2b
2f060001114a8f78
611502042281d498
ad3a08000b43adc4
ae531101031f80e1
90511402000a3e9e
967b2c0700052670
71c99c3507011250
1656946f2405031b
0d45a1a4490e0102
093ba8d0711a0201
093b9eb85d140200
8100018000010010
8200006100000078
00062e91c8791f03
0102155daf903408
060008307a86410d
1e0302165ba07b29
2b050004206ea36a
54100104268ad793
a73808010d49b0b8
aa4f1001031f7ddb
95591702000b42a0
967b2c060004226c
68bc953307011250
276f894a11010219
0a3c9caf56120106
0d4cb8c35a120100
0a3da2bc5f150201
8100018000010010
8200006100000078
0008369abf671802
00021863b18b3007
03010c3f8a84370a
240504226f9c601a
2f06000217599770
470c00042486d898
88240401135cc2b1
ab5c15020733a2e0
8e5416020007318a
857d330900042168
62c4ac410b010c3e
195d94671f040215
07318cb060170203
1057c8c958110100
062d8dbe701c0301
8100018000010010
8200006100000078
010d4ab6c25a1201
0001145ab1983909
03000b397f7c3509
1802052475a3631a
2a050004216a955b
480d0104278bd58f
7b1e03011053b6ae
af5d15020839a9da
8847100100083490
8180370a00062972
64c2a43d09000a38
256f915214020216
0d48a5a4470d0105
0a41b2d36d180201
073398c56f1b0200
8100018000010010
8200006100000079
000839a3cb6e1a02
00031e71ba852905
03010e4387762d07
200405277ca9651a
340700031b639b6b
5c1301031e78d09e
a13006000c48b3c2
b9601502042891e7
934e12010009399c
8179310800062c79
85c0792104010c3c
246b8c5013020528
0e49a4a1450d0105
0a3fadce6b180201
0e4eb5b8510f0100
0000000000000001
8100018000010010
8200006100000078
010f50b3af4b0e01
01062b83af661a02
0200093682893f0c
1e030629799d5916
360700031c639867
440c00031e7ad6a3
6f1902011257b8a9
a54a0e010a41b2d4
8b4a1101010c44a0
8b7e320800062973
6ec0923007010e43
3077823e0c01031b
0b3f979f490e0108
196fd8b6430a0000
08389bbc64170202
8100018000010010
8200006100000078
00093aa3c76a1802
01062d88b2661902
010009347c813a0b
1d030831859e5112
1c0300041f6a9e67
4a0e010837a2d075
6d1802010f4eb0ad
9b3f0b000b46bad7
80360900010f4da5
887c3108010c3d86
76c38e2d06010d41
2e7b8f491001031f
1458a68830070007
1a6fd0a93c090002
0b42a9bd5c130102
8100018000010010
8200006100000079
000a3fa5bb5c1401
00032073b2792404
0301114b8c712806
1502052475a2621a
240400062a7c9f59
470c01052c91d083
6f1902011053b5ab
963408000a40b1d5
91470f01021865ba
896e260500083180
91c2711d0301124b
29738b4a1101062f
1761b28e31070006
1667d0b7460b0002
1054b7ae490d0102
0000000000000001
8100018000010010
8200006100000078
010e4db0af4c0e01
00031f71af772304
02010c3d8783370a
150205297da86219
27040006297a9c57
450c0005298dd28a
721a0201135cbfae
a1400b00093eaed6
7a2c0700011155b1
9972250501124e94
7eca8e2b05021759
3783873d0c010422
1761b28d3107000a
196fd5b3410a0002
0c47b0be59120102
8100018000010010
8200006100000078
000c47b1bf5a1201
00042279bb7f2504
030217568b631e04
0c01052679a7641a
1702000b3d8d8e3e
3c09000a3ea8c666
822003021663bfa2
8a3107000839abe2
86390a0002165cab
8f621d03010b3c88
9bbf67180203195c
3b80793209000837
0e499f963e0b010c
186bccaa3d090001
0b43a7b657120102
8100018000010010
8200006200000078
02011154b4a8450c
0400073189a75814
1101021759966d23
450d01083284994d
8b2704000a3a8d95
81250400052c94d9
d9651401042683c4
b6923307010f53cb
8884370a00021764
5c8e601c03010c3d
379fc86e1a02031a
114c937c2e070008
031b68ae80290501
011158c0b84c0e01
021663c3a83f0a00
8100018000010010
8200006100000078
01125ac2b74b0d01
00062a82b0681a03
0102134e8b6c2505
1001093487974a0f
150200093588994b
3307000c48bad065
510e01031d74ca9a
812705011360d1c5
72290600031f72b7
8e56170201104788
93c7761e03042066
4d8b6d250500062f
0e4aa39d420c0212
176ad0b2420a0001
0b41a9be5d140102
8100018000010010
8200006200000078
03032179c2882905
040005267eb5721f
11010216558e6721
460e010832879d50
591101000a398c96
892a05010e4ebac3
cd5e1301032179c3
b17e2705010e51c3
8f67200400031d6d
528b682104021656
49abae4e0f010215
0c3c837d3409010d
021a66ad80290501
052a91d88d280500
011052b1a6440c00
8100018000010010
8200006200000078
01031e74c18b2c06
05000c419da34a0e
110102134c856622
480f0109378fa250
5811010008318192
802504011055c5c7
cf5f130104247fc0
b6782204010e51c4
9470250500042379
688d531502021555
47adb85511010421
145293732705010c
02165ca6832d0602
042383d1922c0600
021867bf9c370800
8100018000010010
8200006200000078
0202155fba9f3b09
0200062d86af6419
090005236b8d5114
2e07010f48988a37
5e130101104a917d
721d03010d4dbcc9
d35e1201063093c5
ba6d1c03011058ce
906c230500062d8b
74904e1201021554
52b5ad480d010629
17578b611d030110
02165fb392340802
052b92d689260400
021866ba95340800
8100018000010010
8200006200000078
02062d91ca7a2003
0200052980ab6419
0c0105246f935515
410d010b3c8d8f40
4c0e01000a37858d
721e03011055bcb5
bb440a00062c8bbe
af6b1d03021b75e0
9c7023040005267c
598c601d0302195e
3da3c06216020319
0d40857930080009
011253a28a330801
031d78d9aa3a0800
02155fbca13c0900
8100018000010010
8200006200000078
01052b90ce812304
030009378fa35111
0f01031b5f8e5d1a
2b06000a3c939e4a
4d0d0101124f947a
5c1401011360cebf
a43407000a3da1b9
b16d1d03042387e1
926d23050005277e
6c95591702021555
59b9a8420b000422
175a986f23040112
031c68aa79250502
05298fd78e290500
031b6bba8d2f0600
8100018000010010
8200006200000078
01031f78cc973106
0100093995ab5612
0800062a7286450f
290601104b968231
6616020215579c79
5e1401000c48b9d0
b63f09000b43acc1
b7721f03031e7de5
9059180200052781
7586430e01041f66
5cbca9420b00072c
124c8b6e26050113
031e6fb37e260501
052a8fd085250400
031d72c18e2e0600
8100018000010010
8200006200000078
01052788cc862604
01010d479f9c430c
0700072d7789450f
230401125099802e
470c0002175b986e
711d0301135cc2b3
c0490c00062f91c2
af5f160202176ddb
9c5d18020007328e
708c4d1201052472
48b1bf5912010627
22688b511402010c
021a68b3862c0604
0a41b3d56f190200
031d74c5922f0600
8100018000010010
8200006200000078
02062c8dc6792003
0100093897b35c14
090005246a874b12
320801104d9e8d37
460b0001114e9b85
4d0e01021564ccb5
9f3006010e4db0b0
ae5a1402042891e5
91601b0300083693
6e88491101031c60
66bb963408000627
1a609a6c21040218
062c86b4691b0303
093ca6c96b180200
031d70ba872b0600
8100018000010010
8200006200000078
00042582c5832604
01011356a9903508
040009337c843e0c
1b03031e6ba67121
621401031d649561
621502010d4cbece
b5410a000a3da4c0
b0621802021b75dc
934f120100062e89
7191511402062a77
6cbd913007000526
195a8a5d1b03021a
062b81ab62180203
052b91d589260400
031c70c394310700
8100018000010010
8200006200000078
00062d8fc4761e03
0101145bb49b3a09
070008317e8c440e
2b06021457a1832e
4c0d0101114c9077
460c0001135ec9bb
982d05011259bdae
ad60170204288fdf
8f58170200072e88
877f340900041f66
66c3a23b09010c3e
29738a4810010217
08338ca959140206
07339ed37b1f0300
031f76c48d2d0600
8100018000010010
8200006200000078
00073194c4711c03
01011152ad9e3f0b
0400072e7a8e4810
2605031f6da77020
420b000215559672
4e0f01011460c2ac
9d2f06010e4baeb1
9e450d01042891e4
9b5f1903010d459e
7a8c460f0104226e
6ec59a350700072e
307b88420e01021a
04247ab575210408
0d4cbac75d130100
062c8abe721e0301
8100018000010010
8200006200000078
000a3da2bb5e1402
01021963ac832b06
0300072d7788440e
1f04042170a2671c
410a00031c659d6b
35070002186dd3b2
751b02031c73cc9e
ae5c15020a41b5dc
8d5114020008338e
7584410e0105236a
63bd9e390900072d
2a76934f12010216
083391b15e160206
1056c4c455100100
073092bf6d1b0301
8100018000010010
8200006200000078
020d4ab2b9541001
00010d469e9c430c
04010d3f85793008
1b03031a619d6f22
500e0104206c9d64
460c0101125bc7bf
721a02011051b1a8
ae5913010a40b3d8
89400d0100093895
87893d0b01093480
7fc0802504000a3a
226b915616020424
07318db160170204
0d4cbed063140100
03217ac58b2a0501
8100018000010010
8200006300000077
0801125abeb0470c
0800021660b69636
2605010c3b7e742f
631a03021961a378
b3460c00042371a0
9d390900011461c7
e78f2604021763bd
a4a84b0e010632a3
79914b1101010d46
3884883d0c01072c
2988c37a2104000a
0a3781843b0b0005
00042276ae712003
010d4cbcca5f1301
00062e90c3741e03
8100018000010010
8200006200000078
010e4cb0b14e0f01
00031c6ab07f2805
03010f478f7e3008
1802042171a86e1f
450b00042069935a
330700021667cfb4
872203031d75cc9b
9d3f0b000838ade7
8d4e1302011051ab
8e7328060005266f
65bd9b370801124c
2f7a8b450f010217
062b82ab62180207
1056c3c0530f0100
052a8ac277200301
8100018000010010
8200006200000078
011259beb2480d01
00031f72b6802705
03010f478e7c2f07
1802031e689c671d
3f09000525759e5e
300600021a71d5af
641401031f78cb96
8a2e06010d4fc3d4
8d4a1101021967b4
8f85360900062a75
85c27c2204010d43
3480883f0c010528
08328aa556130109
176bd3b7450b0000
0a3da1bb5f150202
8100018000010010
8200006300000077
0901135ab9a6410b
0800011254aa963a
1902010c3a7d752f
611b03052678a462
922c0500041e6797
a13c0900042484d2
dd7b1d0302155fbc
b7862b0600083bad
9180320800031c6d
5698762805010f47
237fc98b2a050215
0b3b827d35090004
00093895ac571302
010d4dc0d2641401
00052884bd772003
8100018000010010
8200006200000078
011051b3ad490d01
00021a66af832a06
020110498c752a06
1a03062c7fa15915
24040004216c9b61
250400062e98d987
631501052888ca83
9d3c0a000c4abccf
88430e0101135ab4
8b6c240500082f79
98c26c1a0202134e
35828c420d010734
08338eab5a140209
186dd6b7440b0000
093aa2c569180202
8500000000000040
8000000000000020
8100018000010010
8200006100000078
0004237fc98b2a05
01011051ac9f400b
070005256b884b12
3609021458a2832e
3b090001104b9a8b
561101031c77d8ab
a03006010d4cb5bd
b05c1402052995e9
96651e0300083694
808b420d01031b61
70c89c3507000933
104789732a06021b
0a3c96a24d0f0101
0a41b3d670190200
04247dbc7c230400
8100018000010010
8200006100000078
0008359dc9711b02
02021761b4923308
040005246f945615
1e04031e6ba67121
3a0900031a5e9466
671702021b71d0a7
bd460b00093ca5c6
af511001021a73df
9c611a03000c44a5
827b32090004216e
74cb9a3307010c3c
1e648e591802031d
062c88b76c1b0304
0a3fadce6c180200
073195c5721d0300
8100018000010010
8200006100000078
00042687d18d2905
0002165daf8f3307
03000b377b773209
2805031e689d681e
3006000216599b77
5c130103207cd098
b1400a000b41a7bc
a34b0f01021a70d6
96561502000b409b
81863c0c01052672
5bbeac440b000a36
1f638a5416020113
062b84b0661a0204
093cadd9771c0200
093ba0bc61160200
8100018000010010
8200006100000078
00062f94ca791f03
0102165ca9872f07
04000a3683893e0c
2e07031e6ba36d1f
2e06000214559f82
64160204227fcf93
972e0600093ba2c1
ad621802042589da
934b110100062c85
858f430e01072e7d
62c3a9400a000935
2774945214020215
0a3b929f4b0f0105
0a40aed06d180200
073192be6b1a0200
8100018000010010
8200006100000078
0008389cbd641702
00021a69b4872c06
05010d41887b3108
2505031a64a57725
37080002175b9b73
4d0e01031c73cea1
a93708011156bfb7
a3450c01032183e1
8d481001010e4ba8
9086370900072c78
78c0862905010d43
28718b4a11010321
09388fa04e100106
0c48bcd469160200
08359bc46c1a0200
8100018000010010
8200006100000078
00063096ca771e03
01021965ae822b06
030006296f82430f
1902042274aa6d1e
2c0500052474a060
3b0900042484d191
751b02021662bda0
b55d1502093dadd7
8d4f13020009399a
967125050005256e
67bc953407021657
2775985715020218
1255af9c3d0a0005
0e4fc1cc5f130101
073091be6d1b0301
8100018000010010
8200006100000078
000b43adc25f1401
00042579ad6c1d03
03010d4085772f08
2304052578a9681c
38080002175a976e
390800021a6dc9a1
9b2f06021766c09e
9b3b0a0004278de0
8c3d0b01011357b0
857e3409000b3c8b
71be8c2d06010c3d
2a748b481001031d
1151a9993d0a0006
0e4fbbc257110101
0a3da4bf61150201
8100018000010010
8200006100000078
010e4eb7bb531001
01021967b68c2f07
03000933818d440e
1302042172a96e1f
2c0500062c7e9a53
551001042382d091
6c1802010e4cb5bb
953909000a42b3d2
90481001011255aa
8e6a220500072f7d
76c7932f06021553
256f90521402031e
104ea1923a0a0005
135fccbf4e0e0101
062e8fc2731d0301
8100018000010010
8200006100000079
010c47abb5531001
00031d6daf7b2505
04000b397e7a3309
1702031f6da77021
2304000526749b5a
330700062d93d081
651501031e77cd9b
a75010020d4dc1d4
853b0b01000a3c98
8f7a2d07000a3781
76c28b2b05011049
2e7b8f491001031f
155baf9235080007
0d4ec1cf61140102
0e4daeac4a0e0101
0000000000000001
8100018000010010
8200006100000079
000c45aab7561101
00062d88b2661902
0201124a86692405
1b03052575a16019
330700031d659561
300600032283dba0
651401031f79cc96
a4490e020f54cdd9
752b0700010c44a0
9a691f04010f4689
8eca7d2204031b63
3b86863a0b00052b
0c41989b450d010b
125eccc3510e0101
0e4db1b14d0e0101
0000000000000001
8100018000010010
8200006100000078
010d49b0ba561101
00052981b36c1c03
0101104888702806
0f01083181954b10
250400072e7a8d47
3a0900052a8fd287
802003021661bb9d
822a06000839ace1
7e320800021965ae
88742b07010e448c
91cb7c2103010f45
3e857b320800062d
1863b38d3007010c
1c73cfa237080002
0b43a8b757120103
8100018000010010
8200006200000078
0502196ccaa53b09
0700042177bb8126
16020110488d782c
460e01062c81a65d
7d1f030009378a95
8e2e06000736a5d9
dc6b1602031c70bf
af892f07010d4ec7
9382320800021762
498e792c07010f49
3197c7731d030110
0a357d80390b0007
02175ea7822c0600
01135ec6b6490c00
010d48a8ac4c0f01
8100018000010010
8200006100000079
010e4eb8be561101
00093793ac581301
01031c6294621c03
13020a398990420d
1702000628759250
3608000a3fabca68
631401021b70c99d
973a09010d4cbed0
77290600011256ad
8c69220402135194
91c6761f03021552
3d8a893b0b00062e
0e49a29e430c020b
207fdca637080001
1053b6ae490d0103
0000000000000001
8100018000010010
8200006200000078
01021560bb9e3a09
060008348fa95813
160201124e91772a
470e01062c81a55c
751d030009388a96
912e06000836a1cf
d362140103207aca
ba832805010e51c6
8a6f260500031f73
6098691f0401124c
47abb3521001031a
104887702806010d
01145aaf96380901
042487db9b300600
010d49aeb6531001
8100018000010010
8200006200000078
0204227dc6892905
0400062e86ac6017
1201021450876420
3609000731859e52
741b02010e469487
85270500093cacd5
d765140104237ec3
b3721f03010e52c9
85762e070004257c
7495541402010e42
44acbc5a13010527
0d4083752d07000b
011152a8963a0901
032080dba5360700
010d49b1ba561101
8100018000010010
8200006200000078
0101145fc0a9410a
05000a3b97a75111
0a0002124d886a24
430d020e47988d39
5b1201000936858f
882a05010e4fbec7
d55f1201032078c1
b57d2605011059d0
94772a0600031f72
6c8f521402021350
3499c46d1a020523
0b3b827e350a0007
010f4ca1943b0a01
052a91d88d280500
011258bcaf470c00
8100018000010010
8200006200000078
0203207acb942f06
0200073190b76619
0a00042166895114
4b10020e4799913b
791e030008328497
711c030007349ed1
b4410a00073296c5
b9741f03021a73da
8872290600052781
668d551602011047
4aafb65310010420
165897712405010d
042278b87b240402
05298fd78e290500
021561bda13c0900
8100018000010010
8200006200000078
01042585ce8c2905
0400093a99b05813
0e0102195c956920
3d0c010b3d939a47
751b02000a398689
83240400093dadd7
c1490c00052a8ccd
bd762003021971df
956c220400052884
608b581802021759
3ea8c7671702031d
195c94682004000a
02165fae8c310703
04278cd8922b0500
021763ba97360800
8100018000010010
8200006200000078
01042584cc8a2805
04010d46a0a0450d
0e010217558c641f
400c010a3b919b48
5d1301000b3d8e91
741e03010d4bb8c6
9e310600062c8cc0
b07d2705042386dd
8d73290600031d6c
6a965c190201114b
5dbda8410b000421
124c8b6f27050114
05267eb774200301
03227fd1962f0600
031c6dbc8d2e0600
8100018000010010
8200006200000078
01062e93ce7e2103
01010c429b9f470e
0b00062b778e4a10
3208010d469b963f
460c0001114f9c86
69180201145fc5b1
a6360700093da7c9
b05a1401032183df
92601b0300093896
6b8a4e1302031c62
67c7a83e0a000524
17578d641f040217
04257cb3721f0302
04258ade9c300600
04227ac084270500
8100018000010010
8200006200000078
0003217dcf952f06
02011151aa9c3e0a
0900052571955515
300701114e9f8d36
5811010112529d84
701b02010f54c3c7
b6440b0008379fca
b65e150202186dd5
95631d0300093899
7388461001031c62
46a9b3531001062a
1658946c2204010c
031e6eae79240402
062f98d987240400
02145db79d3b0900
8100018000010010
8200006200000078
02063096ca771e03
010008348eaa5814
0a00072c7585420e
1f04010e489b913b
470c00031a5f9567
551101021564cdb7
932905010d48afb9
bb671802052d99e3
9752130200073394
818a400d01062a79
45abb85611010935
1a60996a2004000c
031d69a875230403
052c93d78a260400
021a6bc39a350800
8100018000010010
8200006200000078
00063091c2701c03
0102145baf933608
0500052469854911
2906031b66a97a26
5812010213529577
511001010d49b2be
b33c09010d4aafb5
b3651902032082e7
93601b0300062e8a
8986390a00031d63
5ec2b0460c010c3d
2a758d4a11010113
052983b8711e0306
0838a1cb701b0200
021a6abb90300700
8100018000010010
8200006200000078
01093a9fbd621602
01010f4ca7a1440c
0600072c7485430e
250502165ba17c2a
5b12010215559470
500f01010e4ebcc6
9a2d05010f50b8b7
af5c1502052b98e7
935d190300083592
87873b0b00041f66
59beb1480c010b3b
1d62905d1a030112
052579ac6b1d0303
093da9cc6c180200
021763b996350800
8100018000010010
8200006200000078
0108389cbc631602
01010d48a5a6480d
070008317d8a430e
2705021458a68a31
460b0002175da179
3d0a00021668d0b6
a7370702145ebba2
b3621702032081de
9a601a030007318e
798e49100104216c
6cbd91300700072d
236e95581602021b
07318db261170205
07319ad27d200300
031f78c8922e0600
8100018000010010
8200006200000078
010f4fb5b54f0f01
01011152ac9d3f0b
070006286d82430f
1902021456a38731
4f0e010524739f60
390900011052bab7
771c03021662bc9d
a74a0e01093bacd8
93571602010d46a4
799550120105236d
5dbda8410b00062b
276e894a11010113
032072b179240406
1057c6c556100100
063091c2701c0301
8100018000010010
8200006200000078
021053bcba500f01
00010e49a39f440c
04010b3a827d3509
1502031b639c6c20
420a000525719454
3a090002186dd3b3
741a02021661bb9d
9b3b0a000b45bce0
95521302011358b1
7a8d470f01062876
78ce9a320700072e
256e8c4e1302031e
07318db160170205
0a40accb68170200
073397c06b1a0200
8100018000010010
8200006200000078
000b43aabc5b1301
00021763b48f3107
05000a377b783309
1d0302185e9f7626
30060004216fa268
490d01031e78cb96
952a05011158bdb2
aa4f1001062e9de7
92511402000b42a0
8193490f01052772
7ecb8e2b05000832
3780833a0b000422
083591ae5b14020a
1054c2c355100100
05298aca81240401
8100018000010010
8200006200000078
000a41a9c1601502
00031d6fb7842905
05010c3c7e752f08
1402021861a67c28
480c000628749452
470c0001135ec5b5
64140101135cc2b3
9b3b09010f54ccd8
86410e01011358b1
897f330900082e78
74cb9b3307010d40
2f77833f0d01031d
08358ea654120108
0a42b3d26c180200
052987c47c220400
8100018000010010
8200006200000078
010f4fb6b7500f01
00042177ba7f2604
05010d4082742d07
0e01031a62a37625
440b0008307c8c45
3d0a0002176bd3b5
84220302145ebaa1
903508000733a1dd
944f1201011458aa
9474280600062a78
7ecd912d06021352
317f90470f010422
05287dab671b0308
0c48b4c65e130100
062c8dc679200300
8100018000010010
8200006300000077
0802186ac6a23a09
050002145aac8f34
1301021553926f25
531302072f849e53
952e0600062c7c9a
9e3b0900042485d5
de761b0202145db8
b6882c06000a41b7
8e8a3a0a00031b6a
4889712906010c40
2b8cc67a21030110
072c7588450f0105
00062d86ae631802
010d4bb9c85e1301
00062d8ec1731d03
8100018000010010
8200006200000078
01125bc2b5490d01
00021660b6973608
01010e4489782e07
18020935899a4b10
32070004226e995d
360800042284db9f
61130102196bc39c
a4450c021058d0d7
80340900010f4ca9
96762906010d4089
9cc46c1a02021452
2e7684400d010836
083592b05c150208
1158c1ba4e0e0100
093a9ebc61160201
8500000000000040

10641
00000
01ffc
006be
00000
02058
00736
00000
020af
007ab
00004
0209a
0081f
00008
020a3
0089b
00010
020a7
00912
00014
02054
00990
00014
00000
00a00
0001c
02040
00a81
00024
02014
00af9
00024
020b8
00b69
00028
02071
00bdd
0002c
02058
00c55
00030
02044
00cd3
00030
020ab
00d52
00038
02054
00643
00040
02004
006bf
00040
0205d
00734
00040
020b3
007af
00044
0209f
0081e
00048
020ab
0089a
00050
020a7
00918
00054
02050
0098c
00054
00000
00a04
0005c
0204c
00a83
00064
02018
00afa
00064
020b8
00b6a
00068
02071
00bdf
0006c
0205d
00c53
00070
0203c
00cd4
00070
020a7
00d51
00078
0204c
0063f
00080
02008
006bb
00080
02061
00736
00080
020bc
007ad
00084
020a3
0081c
00088
020b3
0089f
00090
020b3
00915
00094
02044
0098e
00094
020c4
00a06
0009c
02058
00a83
000a4
0201c
00afc
000a4
020c0
00b6d
000a8
02071
00bde
000ac
02061
00c57
000b0
0203c
00cd3
000b0
0209f
00d54
000b8
02048
00641
000c0
02010
006bc
000c0
02069
00736
000c0
020c0
007ae
000c4
020a7
00820
000c8
020c0
008a0
000d0
020bc
00917
000d4
0203c
0098e
000d4
020b8
00a06
000dc
02061
00a81
000e4
0201c
00afc
000e4
020c0
00b6d
000e8
02071
00be3
000ec
02069
00c55
000f0
02034
00cd6
000f0
0209f
00d55
000f8
02040
00643
00100
02018
006bd
00100
0206d
00739
00100
00000
007b1
00104
020af
0081e
00108
00000
0089f
00110
020bc
0091a
00114
02038
00991
00114
020b3
00a03
0011c
02069
00a81
00124
0201c
00afa
00124
020c0
00b6b
00128
0206d
00be0
0012c
02065
00c53
00130
02030
00cd7
00130
0209a
00d52
00138
02038
00646
00140
02020
006bb
00140
02071
00739
00140
00000
007b1
00144
020b3
00821
00148
00000
008a0
00150
020c4
00919
00154
0202c
00993
00154
020ab
00a04
0015c
02071
00a84
00164
02024
00af9
00164
020c0
00b6c
00168
0206d
00be2
0016c
02069
00c59
00170
0202c
00cd4
00170
02092
00d53
00178
02030
00643
00180
02024
006bf
00180
02079
0073b
00180
00000
007b1
00184
020b8
00820
00188
00000
0089e
00190
020c4
00916
00194
02020
00990
00194
0209f
00a04
0019c
02079
00a84
001a4
02024
00afa
001a4
020c4
00b70
001a8
0206d
00be2
001ac
0206d
00c59
001b0
02028
00cd4
001b0
0208e
00d57
001b8
0202c
00649
001c0
0202c
006c2
001c0
02082
00736
001c0
00000
007b2
001c4
020bc
00820
001c8
00000
0089e
001d0
00000
0091a
001d4
0201c
00994
001d4
02096
00a07
001dc
02086
00a84
001e4
02028
00afa
001e4
00000
00b6e
001e8
0206d
00be6
001ec
02075
00c56
001f0
02020
00cdc
001f0
0208e
00d54
001f8
02024
00644
00200
02030
006c2
00200
0208a
00737
00200
00000
007b4
00204
020c0
00820
00208
00000
008a3
00210
00000
00919
00214
02010
00995
00214
0208e
00a0a
0021c
02092
00a89
00224
02030
00afa
00224
00000
00b6f
00228
0206d
00be5
0022c
02075
00c5c
00230
02020
00cdc
00230
0208a
00d55
00238
0201c
00645
00240
02034
006c0
00240
0208e
0073c
00240
00000
007b1
00244
020c4
00823
00248
00000
008a0
00250
00000
0091a
00254
02008
00994
00254
02086
00a0d
0025c
0209f
00a85
00264
0202c
00afd
00264
00000
00b72
00268
0206d
00be4
0026c
02075
00c5d
00270
0201c
00cdb
00270
02082
00d59
00278
02018
00649
00280
0203c
006c0
00280
02092
00739
00280
00000
007b2
00284
00000
00823
00288
00000
008a0
00290
00000
0091a
00294
02000
00994
00294
02079
00a0a
0029c
020a3
00a8c
002a4
02038
00afe
002a4
00000
00b6f
002a8
02069
00be7
002ac
02079
00c5d
002b0
02018
00cdc
002b0
0207d
00d56
002b8
02010
00646
002c0
02040
006c0
002c0
0209a
0073f
002c0
00000
007b1
002c4
00000
00827
002c8
00000
008a4
002d0
00000
0091c
002d4
01ff8
00992
002d4
02071
00a0d
002dc
020af
00a89
002e4
02038
00b00
002e4
00000
00b73
002e8
0206d
00bea
002ec
02082
00c5a
002f0
02010
00cdc
002f0
02079
00d56
002f8
02008
0064a
00300
0204c
006c4
00300
020a3
0073f
00300
00000
007b5
00304
00000
00826
00308
00000
008a0
00310
00000
00920
00314
01ff4
00996
00314
02069
00a0d
0031c
020b8
00a89
00324
02038
00b00
00324
00000
00b73
00328
02069
00bec
0032c
02086
00c5f
00330
02010
00cd9
00330
02071
00d5b
00338
02004
0064a
00340
02050
006c2
00340
020a7
0073d
00340
00000
007b5
00344
00000
00825
00348
00000
008a5
00350
00000
0091e
00354
01fe8
0099a
00354
02065
00a0f
0035c
020c4
00a8c
00364
02040
00b01
00364
00000
00b72
00368
02069
00bed
0036c
0208a
00c59
00370
02004
00cdc
00370
02071
00d55
00378
01ffc
0064f
00380
02058
006c1
00380
020ab
0073f
00380
00000
007b5
00384
00000
00826
00388
00000
008a7
00390
00000
0091f
00394
01fe0
00996
00394
02058
00a0f
0039c
00000
00a8f
003a4
02044
00afe
003a4
00000
00b77
003a8
0206d
00bea
003ac
02086
00c5e
003b0
02004
00ce0
003b0
0206d
00d5a
003b8
01ff8
0064f
003c0
02061
006c7
003c0
020b8
0073e
003c0
00000
007b5
003c4
00000
00825
003c8
00000
008a7
003d0
00000
00920
003d4
01fd8
00996
003d4
0204c
00a10
003dc
00000
00a8e
003e4
02044
00b02
003e4
00000
00b76
003e8
02069
00bed
003ec
0208e
00c5d
003f0
02000
00cdf
003f0
02069
00d5d
003f8
01ff4
0064c
00400
01fdc
006c2
00400
02092
00742
00400
00000
007ba
00404
00000
0082c
00408
02092
008a6
00410
0205d
00922
00414
02086
00997
00414
00000
00a12
0041c
02069
00a8e
00424
01ff8
00b03
00424
0204c
00b79
00428
02079
00bef
0042c
02071
00c5c
00430
02061
00ce0
00430
00000
00d5d
00438
020af
00651
00440
01fe4
006c2
00440
02092
00742
00440
00000
007b7
00444
00000
00826
00448
02096
008a9
00450
02061
00921
00454
02086
0099c
00454
00000
00a11
0045c
02065
00a8f
00464
01ff8
00b00
00464
02044
00b74
00468
02079
00bea
0046c
02075
00c5c
00470
02058
00cdd
00470
00000
00d5c
00478
020a3
00650
00480
01fe4
006c5
00480
0209a
00740
00480
00000
007b6
00484
00000
0082c
00488
020a7
008aa
00490
02065
00925
00494
0208a
0099f
00494
00000
00a11
0049c
02065
00a8e
004a4
01ff4
00b01
004a4
02044
00b7a
004a8
02086
00bef
004ac
02082
00c5f
004b0
02054
00ce0
004b0
00000
00d5e
004b8
0209f
0064e
004c0
01fe4
006c5
004c0
0209a
00744
004c0
00000
007bb
004c4
00000
0082d
004c8
020af
008a5
004d0
02061
00925
004d4
0208e
0099d
004d4
00000
00a11
004dc
02065
00a91
004e4
01ff4
00b05
004e4
02044
00b7b
004e8
0208a
00bed
004ec
02086
00c5f
004f0
0204c
00ce0
004f0
020c4
00d5e
004f8
02096
00650
00500
01fe8
006c9
00500
020a3
00745
00500
00000
007bc
00504
00000
0082f
00508
020bc
008aa
00510
02065
00922
00514
0208a
0099b
00514
00000
00a13
0051c
02065
00a92
00524
01ff0
00b03
00524
02040
00b76
00528
0208a
00bf2
0052c
02092
00c5e
00530
02044
00ce4
00530
020c0
00d5e
00538
0208e
00651
00540
01fec
006c4
00540
0209f
00743
00540
00000
007bb
00544
00000
0082b
00548
020c4
008ab
00550
02069
00927
00554
02092
009a0
00554
00000
00a14
0055c
02065
00a90
00564
01fec
00b04
00564
0203c
00b7d
00568
02096
00bef
0056c
02096
00c62
00570
02044
00ce4
00570
020bc
00d5f
00578
02086
00650
00580
01fec
006cc
00580
020ab
00746
00580
00000
007c0
00584
00000
00830
00588
00000
008a6
00590
02065
00924
00594
02092
0099c
00594
00000
00a13
0059c
02065
00a94
005a4
01fec
00b03
005a4
0203c
00b7e
005a8
0209f
00bf0
005ac
0209f
00c62
005b0
0203c
00ce0
005b0
020af
00d5e
005b8
0207d
00651
005c0
01ff0
006cb
005c0
020ab
00745
005c0
00000
007bd
005c4
00000
0082c
005c8
00000
008aa
005d0
02069
0092a
005d4
02096
009a0
005d4
00000
00a13
005dc
02061
00a91
005e4
01fe8
00b0a
005e4
0203c
00b7c
005e8
0209f
00bf4
005ec
020ab
00c64
005f0
02038
00ce2
005f0
020ab
00d5f
005f8
02075
00652
00600
01ff4
006ca
00600
020af
00745
00600
00000
007c0
00604
00000
0082e
00608
00000
008ab
00610
02069
00927
00614
02096
009a0
00614
00000
00a17
0061c
02065
00a91
00624
01fe4
00b05
00624
02038
00b7d
00628
020a7
00bf5
0062c
020af
00c60
00630
0202c
00ce6
00630
020a7
00d61
00638
02071
00655
00640
01ff8
006ce
00640
020b8
00745
00640
00000
007c0
00644
00000
00830
00648
00000
008ac
00650
0206d
0092e
00654
0209f
009a4
00654
00000
00a14
0065c
02061
00a92
00664
01fe4
00b05
00664
02034
00b7c
00668
020ab
00bf3
0066c
020b8
00c64
00670
02028
00ce7
00670
0209f
00d62
00678
02069
00657
00680
02000
006c9
00680
020af
0074a
00680
00000
007bf
00684
00000
00830
00688
00000
008a9
00690
0206d
0092a
00694
0209a
009a4
00694
00000
00a15
0069c
02061
00a96
006a4
01fe4
00b07
006a4
02034
00b80
006a8
020b3
00bf2
006ac
020bc
00c63
006b0
02020
00ce6
006b0
0209a
00d5f
006b8
0205d
0065a
006c0
02004
006cc
006c0
020b8
0074a
006c0
00000
007be
006c4
00000
00831
006c8
00000
008ab
006d0
0206d
0092c
006d4
0209f
009a1
006d4
00000
00a17
006dc
02065
00a94
006e4
01fe0
00b07
006e4
02030
00b80
006e8
020b8
00bf7
006ec
00000
00c60
006f0
02018
00ce6
006f0
02092
00d62
006f8
02058
00657
00700
02000
006cf
00700
020bc
0074b
00700
00000
007c0
00704
00000
00831
00708
00000
008ab
00710
02071
0092e
00714
020a3
009a2
00714
00000
00a1a
0071c
02065
00a93
00724
01fdc
00b0d
00724
02030
00b7c
00728
020b8
00bf5
0072c
00000
00c62
00730
02014
00ce9
00730
0208e
00d61
00738
02050
0065a
00740
02008
006cf
00740
020c0
0074b
00740
00000
007c0
00744
020c0
00832
00748
00000
008ac
00750
02071
0092e
00754
020a3
009a6
00754
00000
00a1e
0075c
02069
00a94
00764
01fd8
00b0a
00764
0202c
00b80
00768
020c0
00bf6
0076c
00000
00c64
00770
0200c
00ceb
00770
02086
00d65
00778
0204c
0065b
00780
0200c
006cb
00780
020bc
0074a
00780
00000
007c2
00784
020b8
00830
00788
00000
008b0
00790
02075
0092c
00794
020a3
009a3
00794
00000
00a1e
0079c
02065
00a9b
007a4
01fdc
00b0e
007a4
0202c
00b80
007a8
00000
00bf9
007ac
00000
00c65
007b0
02008
00ce6
007b0
0207d
00d61
007b8
02040
00659
007c0
0200c
006ce
007c0
020c0
0074c
007c0
00000
007c3
007c4
020af
00831
007c8
00000
008b1
007d0
02075
00930
007d4
020ab
009a6
007d4
00000
00a1b
007dc
02065
00a95
007e4
01fd4
00b0d
007e4
02028
00b83
007e8
00000
00bf6
007ec
00000
00c64
007f0
02000
00cec
007f0
02079
00d64
007f8
0203c
f0000
10640
00000
01ffc
006ba
00000
02054
00733
00000
020ab
007ad
00008
02050
0081b
0000c
0207d
0089d
00010
020ab
00917
00014
02058
00990
0001c
01fe0
00a04
00020
02008
00a80
00024
02014
00af6
00028
0200c
00b6d
0002c
01fe8
00bdc
00030
01fe4
00c56
00034
0201c
00cd4
00038
01ff8
00d50
0003c
01fe8
00643
00040
02004
006bd
00040
0205d
00732
00040
020b3
007b0
00048
0205d
00820
0004c
0207d
0089d
00050
020af
00914
00054
0204c
0098c
0005c
01fe8
00a06
00060
02014
00a81
00064
02014
00afa
00068
02010
00b6e
0006c
01fec
00be1
00070
01fe4
00c52
00074
0201c
00cd4
00078
01ff4
00d52
0007c
01fe4
00640
00080
02008
006bd
00080
02061
00739
00080
020bc
007b0
00088
02065
0081e
0008c
02075
0089f
00090
020b3
00915
00094
02044
0098c
0009c
01ff0
00a06
000a0
0201c
00a82
000a4
02018
00af7
000a8
0200c
00b6a
000ac
01fec
00be1
000b0
01fdc
00c52
000b4
02024
00cd3
000b8
01fec
00d54
000bc
01fe0
00641
000c0
02010
006bd
000c0
02069
00737
000c0
020c0
007b0
000c8
02071
0081d
000cc
0206d
0089f
000d0
020b8
00914
000d4
02038
0098f
000dc
01ffc
00a02
000e0
0201c
00a84
000e4
02020
00af6
000e8
02008
00b6b
000ec
01fec
00be3
000f0
01fd8
00c56
000f4
02030
00cd4
000f8
01fe4
00d53
000fc
01fdc
00644
00100
02018
006be
00100
0206d
0073a
00100
00000
007af
00108
02079
0081e
0010c
02069
0089d
00110
020bc
00919
00114
02034
0098e
0011c
02004
00a09
00120
02034
00a84
00124
02020
00afa
00128
0200c
00b6f
0012c
01ff4
00be4
00130
01fd4
00c55
00134
02034
00cd5
00138
01fe0
00d53
0013c
01fd8
00642
00140
0201c
006be
00140
02075
00734
00140
00000
007b0
00148
02086
00821
0014c
02065
008a0
00150
020c4
0091c
00154
02030
00993
0015c
02010
00a04
00160
02034
00a83
00164
02020
00afe
00168
02010
00b6d
0016c
01ff4
00be2
00170
01fd0
00c5b
00174
02044
00cd6
00178
01fd8
00d52
0017c
01fd0
00645
00180
02024
006c1
00180
0207d
0073b
00180
00000
007b1
00188
0208e
0081f
0018c
0205d
0089d
00190
020c4
0091c
00194
02028
00990
0019c
02014
00a0b
001a0
02048
00a87
001a4
02028
00afa
001a8
02008
00b6e
001ac
01ff8
00be4
001b0
01fcc
00c5a
001b4
02048
00cd7
001b8
01fd4
00d55
001bc
01fd0
00647
001c0
0202c
006bd
001c0
02082
00736
001c0
00000
007b0
001c8
02096
00823
001cc
02058
0089f
001d0
00000
00917
001d4
02018
00994
001dc
02020
00a0b
001e0
02050
00a85
001e4
02028
00afe
001e8
0200c
00b6e
001ec
01ffc
00be2
001f0
01fc4
00c5a
001f4
02050
00cda
001f8
01fcc
00d52
001fc
01fc8
00646
00200
02030
006bf
00200
02086
00739
00200
00000
007b0
00208
020a3
00822
0020c
02050
008a1
00210
00000
0091e
00214
02014
00996
0021c
0202c
00a06
00220
02050
00a87
00224
0202c
00afc
00228
02008
00b6f
0022c
01ffc
00be5
00230
01fc4
00c5c
00234
02058
00cd6
00238
01fc4
00d59
0023c
01fc8
00646
00240
02034
006c2
00240
0208e
0073d
00240
00000
007b1
00248
020ab
00820
0024c
02048
0089f
00250
00000
0091e
00254
0200c
00996
0025c
02034
00a07
00260
02058
00a8c
00264
02034
00b00
00268
0200c
00b71
0026c
02000
00be8
00270
01fc0
00c57
00274
02058
00cd9
00278
01fc0
00d57
0027c
01fc0
00646
00280
0203c
006c1
00280
02096
0073c
00280
00000
007b5
00288
020bc
00825
0028c
02044
008a0
00290
00000
0091c
00294
02000
00992
0029c
0203c
00a0e
002a0
0206d
00a8b
002a4
02038
00afb
002a8
02004
00b71
002ac
02004
00bea
002b0
01fbc
00c5d
002b4
02065
00cdd
002b8
01fbc
00d56
002bc
01fbc
0064c
002c0
02044
006c0
002c0
0209a
0073c
002c0
00000
007b3
002c8
020c4
00826
002cc
02040
008a2
002d0
00000
0091e
002d4
01ff8
00995
002dc
02044
00a0d
002e0
02075
00a8b
002e4
02038
00afc
002e8
02004
00b72
002ec
02008
00be7
002f0
01fb4
00c5d
002f4
0206d
00cda
002f8
01fb0
00d57
002fc
01fb8
00647
00300
02048
006c5
00300
020a3
00740
00300
00000
007b6
00308
00000
00823
0030c
02038
008a4
00310
00000
0091d
00314
01ff0
00996
0031c
02050
00a0b
00320
0207d
00a8d
00324
0203c
00afe
00328
02008
00b71
0032c
02008
00be9
00330
01fb0
00c59
00334
0206d
00cde
00338
01fac
00d59
0033c
01fb4
0064c
00340
02050
006c4
00340
020ab
0073c
00340
00000
007b3
00348
00000
00826
0034c
02034
008a3
00350
00000
0091f
00354
00000
00996
0035c
02058
00a0f
00360
0208a
00a8d
00364
02040
00b00
00368
02008
00b77
0036c
02010
00bec
00370
01fb0
00c5c
00374
02079
00cdf
00378
01fa8
00d57
0037c
01fac
00650
00380
0205d
006c3
00380
020af
0073e
00380
00000
007b4
00388
00000
0082a
0038c
02030
008a3
00390
00000
00920
00394
00000
00996
0039c
02061
00a10
003a0
02096
00a8b
003a4
02040
00b03
003a8
02008
00b76
003ac
02010
00beb
003b0
01fa8
00c5b
003b4
0207d
00cde
003b8
01fa1
00d56
003bc
01fa8
0064b
003c0
0205d
006c5
003c0
020b8
0073d
003c0
00000
007ba
003c8
00000
00826
003cc
02024
008a7
003d0
00000
0091f
003d4
00000
00997
003dc
02069
00a10
003e0
0209f
00a8d
003e4
02044
00b02
003e8
02004
00b73
003ec
02010
00be9
003f0
01fa5
00c5a
003f4
02086
00ce0
003f8
01f99
00d5a
003fc
01fa5
0064f
00400
01fe0
006c3
00400
02092
00742
00400
00000
007ba
00408
02044
00825
0040c
02058
008a2
00410
0205d
00922
00414
02086
0099c
0041c
02000
00a11
00420
01fe0
00a8c
00424
01ff8
00b01
00428
01fec
00b77
0042c
02014
00bee
00430
01ffc
00c60
00434
02014
00ce0
00438
02000
00d5c
0043c
02008
00650
00440
01fe4
006c5
00440
0209a
0073f
00440
00000
007b6
00448
02048
00827
0044c
02065
008a3
00450
0205d
00920
00454
02086
0099b
0045c
01ffc
00a11
00460
01fd8
00a8f
00464
01ff8
00b00
00468
01ff0
00b74
0046c
02018
00bef
00470
01ff8
00c5d
00474
02018
00ce0
00478
01ff8
00d5c
0047c
02000
00650
00480
01fe4
006c7
00480
0209f
0073f
00480
00000
007b6
00488
02054
00827
0048c
0206d
008a6
00490
02061
00921
00494
02086
0099f
0049c
02000
00a0f
004a0
01fcc
00a8c
004a4
01ff0
00b01
004a8
01ff4
00b7b
004ac
02024
00bed
004b0
01fec
00c60
004b4
02024
00cdf
004b8
01fec
00d5e
004bc
01ffc
00651
004c0
01fe8
006c7
004c0
0209f
00744
004c0
00000
007b9
004c8
02061
0082b
004cc
00000
008aa
004d0
02065
00924
004d4
0208a
0099e
004dc
02000
00a14
004e0
01fcc
00a90
004e4
01ff0
00b02
004e8
01ffc
00b7c
004ec
0202c
00bef
004f0
01fe8
00c60
004f4
0202c
00cdf
004f8
01fe4
00d60
004fc
01ff4
0064f
00500
01fe8
006ca
00500
020a7
00742
00500
00000
007bb
00508
00000
0082c
0050c
00000
008a7
00510
02065
00923
00514
0208e
0099c
0051c
01ffc
00a14
00520
01fc0
00a90
00524
01ff0
00b04
00528
02004
00b76
0052c
02030
00bef
00530
01fe0
00c60
00534
02038
00ce1
00538
01fe0
00d5c
0053c
01fe8
00652
00540
01fec
006c4
00540
0209f
00745
00540
00000
007ba
00548
00000
00830
0054c
00000
008ab
00550
02069
00926
00554
02092
009a0
0055c
02000
00a13
00560
01fb8
00a93
00564
01ff0
00b06
00568
0200c
00b76
0056c
02038
00bf0
00570
01fdc
00c60
00574
02040
00ce0
00578
01fd8
00d5d
0057c
01fe0
00652
00580
01ff0
006cc
00580
020ab
00743
00580
00000
007bf
00588
00000
0082d
0058c
02096
008a6
00590
02065
00927
00594
02092
0099d
0059c
01ffc
00a12
005a0
01fac
00a90
005a4
01fe8
00b09
005a8
02014
00b7a
005ac
02040
00bf4
005b0
01fd8
00c61
005b4
02048
00ce3
005b8
01fd4
00d5e
005bc
01fdc
00654
005c0
01ff4
006c9
005c0
020ab
00745
005c0
00000
007bd
005c8
00000
0082e
005cc
0209f
008a6
005d0
02065
00929
005d4
02096
009a0
005dc
01ffc
00a14
005e0
01fa8
00a90
005e4
01fe8
00b08
005e8
02018
00b7a
005ec
02048
00bf0
005f0
01fd0
00c61
005f4
02050
00ce4
005f8
01fcc
00d5d
005fc
01fd4
00654
00600
01ff8
006c7
00600
020a7
00745
00600
00000
007bc
00608
00000
0082e
0060c
020a7
008ab
00610
02069
0092b
00614
00000
0099e
0061c
01ffc
00a13
00620
01f9d
00a91
00624
01fe4
00b04
00628
02018
00b7e
0062c
02050
00bf2
00630
01fc8
00c63
00634
0205d
00ce2
00638
01fc0
00d5f
0063c
01fcc
00657
00640
01ffc
006ca
00640
020af
00744
00640
00000
007bc
00648
00000
00831
0064c
00000
008a9
00650
02069
0092c
00654
00000
009a3
0065c
01ffc
00a17
00660
01f99
00a92
00664
01fe4
00b04
00668
0201c
00b7b
0066c
02058
00bf3
00670
01fc4
00c60
00674
02065
00ce9
00678
01fc4
00d62
0067c
01fcc
00659
00680
02000
006c9
00680
020af
00749
00680
00000
007c0
00688
00000
00832
0068c
00000
008ac
00690
0206d
0092c
00694
00000
009a4
0069c
01ffc
00a1b
006a0
01f99
00a93
006a4
01fe0
00b05
006a8
02020
00b7e
006ac
02061
00bf3
006b0
01fbc
00c63
006b4
02071
00ce4
006b8
01fb4
00d63
006bc
01fc4
00655
006c0
01ffc
006cd
006c0
020b8
00749
006c0
00000
007be
006c8
00000
00830
006cc
00000
008ae
006d0
02071
0092a
006d4
00000
009a0
006dc
01ff8
00a16
006e0
00000
00a93
006e4
01fe0
00b05
006e8
02024
00b7f
006ec
02069
00bf7
006f0
01fb8
00c64
006f4
02079
00ce7
006f8
01fb0
00d60
006fc
01fb8
00655
00700
02000
006cf
00700
020bc
0074a
00700
00000
007be
00708
00000
00833
0070c
00000
008aa
00710
0206d
0092a
00714
0209f
009a6
0071c
01ffc
00a1b
00720
00000
00a95
00724
01fdc
00b0a
00728
00000
00b7e
0072c
0206d
00bf6
00730
01fb0
00c65
00734
02082
00ce4
00738
01fa5
00d60
0073c
01fb0
00657
00740
02004
006d0
00740
020c0
0074b
00740
00000
007bf
00748
00000
00835
0074c
00000
008ab
00750
02071
0092b
00754
020a3
009a1
0075c
01ff8
00a1c
00760
00000
00a94
00764
01fd8
00b0d
00768
00000
00b7f
0076c
02075
00bf5
00770
01fa8
00c61
00774
0208a
00ce6
00778
01fa1
00d61
0077c
01fa8
0065c
00780
0200c
006cc
00780
020bc
0074e
00780
00000
007c4
00788
00000
00833
0078c
00000
008af
00790
02075
0092c
00794
020a3
009a4
0079c
01ffc
00a1e
007a0
00000
00a99
007a4
01fdc
00b0c
007a8
00000
00b81
007ac
00000
00bf5
007b0
01fa5
00c62
007b4
02092
00ce6
007b8
01f99
00d62
007bc
01fa5
0065a
007c0
0200c
006cc
007c0
020bc
0074b
007c0
00000
007c5
007c8
00000
00831
007cc
00000
008af
007d0
02075
0092d
007d4
020a7
009a7
007dc
01ffc
00a19
007e0
00000
00a9a
007e4
01fd8
00b0d
007e8
00000
00b83
007ec
00000
00bf5
007f0
01f9d
00c64
007f4
0209f
00ce9
007f8
01f95
00d64
007fc
01fa1
f0000

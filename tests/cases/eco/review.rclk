0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
0 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 1 00 0 00
1 1 01 0 00
1 1 00 0 00
1 1 01 0 00
1 1 55 0 00
1 1 f7 0 00
1 1 51 0 00
1 1 03 0 00
1 1 ff 0 00
1 1 c5 0 00
1 1 27 0 00
1 1 c8 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 01
1 0 00 1 00
1 0 00 1 01
1 0 00 1 55
1 0 00 1 f7
1 0 00 1 51
1 0 00 1 03
1 0 00 1 ff
1 0 00 1 c5
1 0 00 1 27
1 0 00 1 c8
1 0 00 0 00
1 1 00 0 00
1 1 02 0 00
1 1 00 0 00
1 1 01 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 28 0 00
1 1 11 0 00
1 1 01 0 00
1 1 24 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 02
1 0 00 1 00
1 0 00 1 01
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 28
1 0 00 1 11
1 0 00 1 01
1 0 00 1 24
1 0 00 0 00
1 1 00 0 00
1 1 01 0 00
1 1 00 0 00
1 1 02 0 00
1 1 55 0 00
1 1 00 0 00
1 1 1f 0 00
1 1 90 0 00
1 1 29 0 00
1 1 3f 0 00
1 1 f8 0 00
1 1 24 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 01
1 0 00 1 00
1 0 00 1 02
1 0 00 1 55
1 0 00 1 00
1 0 00 1 1f
1 0 00 1 90
1 0 00 1 29
1 0 00 1 3f
1 0 00 1 f8
1 0 00 1 24
1 0 00 0 00
1 1 00 0 00
1 1 02 0 00
1 1 00 0 00
1 1 02 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 28 0 00
1 1 11 0 00
1 1 01 0 00
1 1 24 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 02
1 0 00 1 00
1 0 00 1 02
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 28
1 0 00 1 11
1 0 00 1 01
1 0 00 1 24
1 0 00 0 00
1 1 00 0 00
1 1 01 0 00
1 1 00 0 00
1 1 03 0 00
1 1 55 0 00
1 1 f7 0 00
1 1 51 0 00
1 1 03 0 00
1 1 ff 0 00
1 1 c6 0 00
1 1 d7 0 00
1 1 96 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 01
1 0 00 1 00
1 0 00 1 03
1 0 00 1 55
1 0 00 1 f7
1 0 00 1 51
1 0 00 1 03
1 0 00 1 ff
1 0 00 1 c6
1 0 00 1 d7
1 0 00 1 96
1 0 00 0 00
1 1 00 0 00
1 1 02 0 00
1 1 00 0 00
1 1 03 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 28 0 00
1 1 11 0 00
1 1 01 0 00
1 1 24 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 02
1 0 00 1 00
1 0 00 1 03
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 28
1 0 00 1 11
1 0 00 1 01
1 0 00 1 24
1 0 00 0 00
1 1 00 0 00
1 1 01 0 00
1 1 00 0 00
1 1 04 0 00
1 1 55 0 00
1 1 00 0 00
1 1 8d 0 00
1 1 00 0 00
1 1 80 0 00
1 1 38 0 00
1 1 01 0 00
1 1 80 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 01
1 0 00 1 00
1 0 00 1 04
1 0 00 1 55
1 0 00 1 00
1 0 00 1 8d
1 0 00 1 00
1 0 00 1 80
1 0 00 1 38
1 0 00 1 01
1 0 00 1 80
1 0 00 0 00
1 1 00 0 00
1 1 02 0 00
1 1 00 0 00
1 1 04 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 ff 0 00
1 1 24 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 02
1 0 00 1 00
1 0 00 1 04
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 ff
1 0 00 1 24
1 0 00 0 00
1 1 00 0 00
1 1 01 0 00
1 1 00 0 00
1 1 05 0 00
1 1 55 0 00
1 1 00 0 00
1 1 8d 0 00
1 1 00 0 00
1 1 80 0 00
1 1 38 0 00
1 1 01 0 00
1 1 80 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 01
1 0 00 1 00
1 0 00 1 05
1 0 00 1 55
1 0 00 1 00
1 0 00 1 8d
1 0 00 1 00
1 0 00 1 80
1 0 00 1 38
1 0 00 1 01
1 0 00 1 80
1 0 00 0 00
1 1 00 0 00
1 1 02 0 00
1 1 00 0 00
1 1 05 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 24 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 02
1 0 00 1 00
1 0 00 1 05
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 24
1 0 00 0 00
1 1 00 0 00
1 1 01 0 00
1 1 00 0 00
1 1 06 0 00
1 1 5f 0 00
1 1 f0 0 00
1 1 11 0 00
1 1 e7 0 00
1 1 e1 0 00
1 1 cb 0 00
1 1 9f 0 00
1 1 07 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 01
1 0 00 1 00
1 0 00 1 06
1 0 00 1 5f
1 0 00 1 f0
1 0 00 1 11
1 0 00 1 e7
1 0 00 1 e1
1 0 00 1 cb
1 0 00 1 9f
1 0 00 1 07
1 0 00 0 00
1 1 00 0 00
1 1 02 0 00
1 1 00 0 00
1 1 06 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 28 0 00
1 1 11 0 00
1 1 01 0 00
1 1 24 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 40
1 0 00 1 02
1 0 00 1 00
1 0 00 1 06
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 28
1 0 00 1 11
1 0 00 1 01
1 0 00 1 24
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 1 80 0 00
1 1 00 0 00
1 1 00 0 00
1 1 03 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 c0
1 0 00 1 00
1 0 00 1 00
1 0 00 1 03
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 05
1 0 00 0 00
1 1 80 0 00
1 1 00 0 00
1 1 00 0 00
1 1 02 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 1 c0
1 0 00 1 00
1 0 00 1 00
1 0 00 1 02
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 02
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00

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
1 1 00 0 00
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
1 0 00 1 00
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
1 1 00 0 00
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
1 0 00 1 00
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
1 1 09 0 00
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
1 0 00 1 09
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
1 1 09 0 00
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
1 0 00 1 09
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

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
1 1 a3 0 00
1 1 ff 0 00
1 1 ff 0 00
1 1 f1 0 00
1 1 03 0 00
1 1 ff 0 00
1 1 c4 0 00
1 1 1f 0 00
1 1 fa 0 00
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
1 0 00 1 a3
1 0 00 1 ff
1 0 00 1 ff
1 0 00 1 f1
1 0 00 1 03
1 0 00 1 ff
1 0 00 1 c4
1 0 00 1 1f
1 0 00 1 fa
1 0 00 0 00
1 1 00 0 00
1 1 02 0 00
1 1 00 0 00
1 1 a3 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 00 0 00
1 1 03 0 00
1 1 ff 0 00
1 1 00 0 00
1 1 00 0 00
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
1 0 00 1 a3
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 00
1 0 00 1 03
1 0 00 1 ff
1 0 00 1 00
1 0 00 1 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00
1 0 00 0 00

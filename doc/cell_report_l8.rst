Cell list and Vt mix
====================

The layout ``build/l8/eco/final.def`` has 210223 instances of 271 masters. Logic cells are the standard cells other than clock cells, taps, fill and decap. Clock cells drive a clock net of the layout (tree buffers, SRAM clock buffers and clock gates). Areas are the cells' LEF sizes in square microns.

Limits
------

The SLVT share counts logic and clock cells together, and the hold-buffer share counts instances named ``hold*`` against the area of every standard cell but taps, fill and decap, as the cell and hold-buffer checks do.

==================================  =====  ==========  ======
figure                              value  limit       result
==================================  =====  ==========  ======
instances off the approved list         0  0           pass
SLVT share of logic instances (%)   17.34  at most 28  pass
hold-buffer share of cell area (%)  3.406  under 7     pass
==================================  =====  ==========  ======

Vt mix
------

Logic cells:

====  =========  =========  =========  ==============
Vt    instances  share (%)       area  area share (%)
====  =========  =========  =========  ==============
LVT       26058      32.19   4424.753           36.94
RVT       41478      51.24   6299.056           52.59
SLVT      13406      16.56   1254.419           10.47
all       80942     100.00  11978.228          100.00
====  =========  =========  =========  ==============

Clock cells:

====  =========  =========  =======  ==============
Vt    instances  share (%)     area  area share (%)
====  =========  =========  =======  ==============
LVT          31       3.88   14.857            7.95
RVT           0       0.00    0.000            0.00
SLVT        767      96.12  172.044           92.05
all         798     100.00  186.901          100.00
====  =========  =========  =======  ==============

Physical and macro cells
------------------------

=====  ======================  =========  =========
kind   master                  instances       area
=====  ======================  =========  =========
tap    TAPCELL_ASAP7_75t_R         10049    293.029
fill   FILLER_ASAP7_75t_L           4588    133.786
fill   FILLER_ASAP7_75t_R          10517    306.676
fill   FILLER_ASAP7_75t_SL          2408     70.217
fill   FILLERxp5_ASAP7_75t_L        6528     95.178
fill   FILLERxp5_ASAP7_75t_R       14027    204.514
fill   FILLERxp5_ASAP7_75t_SL       3644     53.130
decap  DECAPx10_ASAP7_75t_L         3808   1221.454
decap  DECAPx10_ASAP7_75t_R        37382  11990.650
decap  DECAPx10_ASAP7_75t_SL        2857    916.411
decap  DECAPx1_ASAP7_75t_L          2126    123.988
decap  DECAPx1_ASAP7_75t_R          4433    258.533
decap  DECAPx1_ASAP7_75t_SL         1114     64.968
decap  DECAPx2_ASAP7_75t_L          2805    245.381
decap  DECAPx2_ASAP7_75t_R          6289    550.162
decap  DECAPx2_ASAP7_75t_SL         1420    124.222
decap  DECAPx4_ASAP7_75t_L          1552    226.282
decap  DECAPx4_ASAP7_75t_R          3809    555.352
decap  DECAPx4_ASAP7_75t_SL          805    117.369
decap  DECAPx6_ASAP7_75t_L          1849    377.418
decap  DECAPx6_ASAP7_75t_R          5440   1110.413
decap  DECAPx6_ASAP7_75t_SL         1005    205.141
macro  fakeram_256x128                12  16853.760
macro  fakeram_256x64                 16  11235.840
=====  ======================  =========  =========

Cells removed from the library
------------------------------

The approved library keeps 390 cells, and 216 were removed.

===============================================  =====
reason                                           cells
===============================================  =====
below x1 drive                                     123
below x1 drive, AOI/OAI with a three-input term     60
SLVT flop, latch or clock gate                      33
===============================================  =====

Masters
-------

=======================  ===========  =========  =====  =========
master                   kind         instances  clock       area
=======================  ===========  =========  =====  =========
AND2x2_ASAP7_75t_L       logic              385      0     33.680
AND2x2_ASAP7_75t_R       logic              503      0     44.002
AND2x2_ASAP7_75t_SL      logic              368      0     32.193
AND2x4_ASAP7_75t_L       logic                9      0      1.312
AND2x4_ASAP7_75t_R       logic                2      0      0.292
AND2x4_ASAP7_75t_SL      logic              172      0     25.078
AND2x6_ASAP7_75t_R       logic                1      0      0.175
AND2x6_ASAP7_75t_SL      logic                3      0      0.525
AND3x1_ASAP7_75t_L       logic               80      0      6.998
AND3x1_ASAP7_75t_R       logic              119      0     10.410
AND3x1_ASAP7_75t_SL      logic              133      0     11.635
AND3x2_ASAP7_75t_L       logic               14      0      1.429
AND3x2_ASAP7_75t_R       logic                8      0      0.816
AND3x2_ASAP7_75t_SL      logic              110      0     11.227
AND3x4_ASAP7_75t_SL      logic                2      0      0.408
AND4x1_ASAP7_75t_L       logic               47      0      4.797
AND4x1_ASAP7_75t_R       logic               51      0      5.205
AND4x1_ASAP7_75t_SL      logic               84      0      8.573
AND4x2_ASAP7_75t_L       logic                7      0      0.816
AND4x2_ASAP7_75t_R       logic                1      0      0.117
AND4x2_ASAP7_75t_SL      logic               59      0      6.882
AND5x1_ASAP7_75t_L       logic               11      0      1.283
AND5x1_ASAP7_75t_R       logic               16      0      1.866
AND5x1_ASAP7_75t_SL      logic               24      0      2.799
AND5x2_ASAP7_75t_SL      logic                6      0      1.750
AO211x2_ASAP7_75t_SL     logic                1      0      0.233
AO21x1_ASAP7_75t_L       logic              428      0     37.441
AO21x1_ASAP7_75t_R       logic              444      0     38.841
AO21x1_ASAP7_75t_SL      logic              287      0     25.107
AO21x2_ASAP7_75t_L       logic               49      0      5.001
AO21x2_ASAP7_75t_R       logic               14      0      1.429
AO21x2_ASAP7_75t_SL      logic              517      0     52.765
AO221x1_ASAP7_75t_L      logic              292      0     42.574
AO221x1_ASAP7_75t_R      logic              446      0     65.027
AO221x1_ASAP7_75t_SL     logic              191      0     27.848
AO221x2_ASAP7_75t_L      logic               14      0      2.245
AO221x2_ASAP7_75t_R      logic               22      0      3.528
AO221x2_ASAP7_75t_SL     logic              148      0     23.736
AO222x2_ASAP7_75t_L      logic              661      0    115.649
AO222x2_ASAP7_75t_R      logic              173      0     30.268
AO222x2_ASAP7_75t_SL     logic               60      0     10.498
AO22x1_ASAP7_75t_L       logic              653      0     85.687
AO22x1_ASAP7_75t_R       logic               59      0      7.742
AO22x1_ASAP7_75t_SL      logic              123      0     16.140
AO22x2_ASAP7_75t_L       logic               25      0      3.645
AO22x2_ASAP7_75t_R       logic                3      0      0.437
AO22x2_ASAP7_75t_SL      logic               67      0      9.769
AO31x2_ASAP7_75t_R       logic                2      0      0.467
AO31x2_ASAP7_75t_SL      logic                3      0      0.700
AO32x1_ASAP7_75t_L       logic             5982      0    697.740
AO32x1_ASAP7_75t_R       logic             5039      0    587.749
AO32x1_ASAP7_75t_SL      logic              706      0     82.348
AO32x2_ASAP7_75t_L       logic              592      0     77.682
AO32x2_ASAP7_75t_R       logic               41      0      5.380
AO32x2_ASAP7_75t_SL      logic              156      0     20.470
AO331x1_ASAP7_75t_L      logic              246      0     35.867
AO331x1_ASAP7_75t_R      logic              224      0     32.659
AO331x1_ASAP7_75t_SL     logic               56      0      8.165
AO331x2_ASAP7_75t_L      logic               26      0      4.170
AO331x2_ASAP7_75t_R      logic                1      0      0.160
AO331x2_ASAP7_75t_SL     logic               42      0      6.736
AO332x1_ASAP7_75t_L      logic              680      0    109.058
AO332x1_ASAP7_75t_R      logic              473      0     75.860
AO332x1_ASAP7_75t_SL     logic               73      0     11.708
AO332x2_ASAP7_75t_L      logic               31      0      5.424
AO332x2_ASAP7_75t_R      logic               64      0     11.197
AO332x2_ASAP7_75t_SL     logic               23      0      4.024
AO33x2_ASAP7_75t_L       logic               22      0      3.208
AO33x2_ASAP7_75t_R       logic               82      0     11.956
AO33x2_ASAP7_75t_SL      logic                6      0      0.875
AOI211x1_ASAP7_75t_L     logic               25      0      4.374
AOI211x1_ASAP7_75t_R     logic               19      0      3.324
AOI211x1_ASAP7_75t_SL    logic               22      0      3.849
AOI21x1_ASAP7_75t_L      logic              134      0     15.630
AOI21x1_ASAP7_75t_R      logic               91      0     10.614
AOI21x1_ASAP7_75t_SL     logic               83      0      9.681
AOI221x1_ASAP7_75t_L     logic                4      0      0.816
AOI221x1_ASAP7_75t_SL    logic                7      0      1.429
AOI22x1_ASAP7_75t_L      logic               26      0      3.791
AOI22x1_ASAP7_75t_R      logic               90      0     13.122
AOI22x1_ASAP7_75t_SL     logic                6      0      0.875
BUFx10_ASAP7_75t_R       logic                4      0      0.816
BUFx10_ASAP7_75t_SL      logic                5      0      1.021
BUFx12_ASAP7_75t_R       logic                1      0      0.233
BUFx12f_ASAP7_75t_L      logic                3      0      0.787
BUFx12f_ASAP7_75t_R      logic                6      0      1.575
BUFx12f_ASAP7_75t_SL     clock/logic        335    334     87.917
BUFx16f_ASAP7_75t_SL     clock               49     49     15.717
BUFx24_ASAP7_75t_SL      clock               24     24     10.498
BUFx2_ASAP7_75t_L        logic              152      0     11.081
BUFx2_ASAP7_75t_R        logic             3721      0    271.261
BUFx2_ASAP7_75t_SL       logic              120      0      8.748
BUFx3_ASAP7_75t_L        logic               72      0      6.299
BUFx3_ASAP7_75t_R        logic              437      0     38.229
BUFx3_ASAP7_75t_SL       logic              470      0     41.116
BUFx4_ASAP7_75t_L        logic               53      0      5.409
BUFx4_ASAP7_75t_R        logic             1985      0    202.589
BUFx4_ASAP7_75t_SL       clock/logic         76     66      7.757
BUFx4f_ASAP7_75t_L       logic               28      0      3.266
BUFx4f_ASAP7_75t_R       logic               20      0      2.333
BUFx4f_ASAP7_75t_SL      logic                5      0      0.583
BUFx5_ASAP7_75t_L        logic                6      0      0.700
BUFx5_ASAP7_75t_R        logic              226      0     26.361
BUFx5_ASAP7_75t_SL       logic               27      0      3.149
BUFx6f_ASAP7_75t_L       logic               26      0      3.791
BUFx6f_ASAP7_75t_R       logic               18      0      2.624
BUFx6f_ASAP7_75t_SL      logic              147      0     21.433
BUFx8_ASAP7_75t_L        logic                2      0      0.350
BUFx8_ASAP7_75t_R        logic               67      0     11.722
BUFx8_ASAP7_75t_SL       clock/logic        296    294     51.788
CKINVDCx20_ASAP7_75t_R   logic                1      0      0.554
DECAPx10_ASAP7_75t_L     decap             3808      0   1221.454
DECAPx10_ASAP7_75t_R     decap            37382      0  11990.650
DECAPx10_ASAP7_75t_SL    decap             2857      0    916.411
DECAPx1_ASAP7_75t_L      decap             2126      0    123.988
DECAPx1_ASAP7_75t_R      decap             4433      0    258.533
DECAPx1_ASAP7_75t_SL     decap             1114      0     64.968
DECAPx2_ASAP7_75t_L      decap             2805      0    245.381
DECAPx2_ASAP7_75t_R      decap             6289      0    550.162
DECAPx2_ASAP7_75t_SL     decap             1420      0    124.222
DECAPx4_ASAP7_75t_L      decap             1552      0    226.282
DECAPx4_ASAP7_75t_R      decap             3809      0    555.352
DECAPx4_ASAP7_75t_SL     decap              805      0    117.369
DECAPx6_ASAP7_75t_L      decap             1849      0    377.418
DECAPx6_ASAP7_75t_R      decap             5440      0   1110.413
DECAPx6_ASAP7_75t_SL     decap             1005      0    205.141
DFFASRHQNx1_ASAP7_75t_L  logic                3      0      1.137
DFFASRHQNx1_ASAP7_75t_R  logic               10      0      3.791
FAx1_ASAP7_75t_L         logic             1529      0    312.099
FAx1_ASAP7_75t_R         logic              568      0    115.940
FAx1_ASAP7_75t_SL        logic              737      0    150.436
FILLER_ASAP7_75t_L       fill              4588      0    133.786
FILLER_ASAP7_75t_R       fill             10517      0    306.676
FILLER_ASAP7_75t_SL      fill              2408      0     70.217
FILLERxp5_ASAP7_75t_L    fill              6528      0     95.178
FILLERxp5_ASAP7_75t_R    fill             14027      0    204.514
FILLERxp5_ASAP7_75t_SL   fill              3644      0     53.130
ICGx2_ASAP7_75t_L        clock                4      4      1.108
ICGx3_ASAP7_75t_L        clock                6      6      1.750
ICGx4_ASAP7_75t_L        clock                3      3      0.919
ICGx5_ASAP7_75t_L        clock                4      4      1.283
ICGx6p67DC_ASAP7_75t_L   clock                1      1      0.700
ICGx8DC_ASAP7_75t_L      clock               13     13      9.098
INVx11_ASAP7_75t_R       logic                1      0      0.190
INVx11_ASAP7_75t_SL      logic                1      0      0.190
INVx1_ASAP7_75t_L        logic             3567      0    156.021
INVx1_ASAP7_75t_R        logic            10160      0    444.398
INVx1_ASAP7_75t_SL       logic             2937      0    128.464
INVx2_ASAP7_75t_L        logic              567      0     33.067
INVx2_ASAP7_75t_R        logic              837      0     48.814
INVx2_ASAP7_75t_SL       logic             1977      0    115.299
INVx3_ASAP7_75t_L        logic               47      0      3.426
INVx3_ASAP7_75t_R        logic               96      0      6.998
INVx3_ASAP7_75t_SL       logic              486      0     35.429
INVx4_ASAP7_75t_L        logic               38      0      3.324
INVx4_ASAP7_75t_R        logic              228      0     19.945
INVx4_ASAP7_75t_SL       logic              266      0     23.270
INVx5_ASAP7_75t_L        logic               13      0      1.327
INVx5_ASAP7_75t_R        logic               23      0      2.347
INVx5_ASAP7_75t_SL       logic               71      0      7.246
INVx6_ASAP7_75t_L        logic                5      0      0.583
INVx6_ASAP7_75t_R        logic                7      0      0.816
INVx6_ASAP7_75t_SL       logic               59      0      6.882
INVx8_ASAP7_75t_L        logic                2      0      0.292
INVx8_ASAP7_75t_R        logic                3      0      0.437
INVx8_ASAP7_75t_SL       logic               14      0      2.041
MAJx2_ASAP7_75t_L        logic              142      0     18.633
MAJx2_ASAP7_75t_R        logic               16      0      2.100
MAJx2_ASAP7_75t_SL       logic              185      0     24.276
MAJx3_ASAP7_75t_SL       logic               38      0      5.540
NAND2x1_ASAP7_75t_L      logic              151      0     13.209
NAND2x1_ASAP7_75t_R      logic              381      0     33.330
NAND2x1_ASAP7_75t_SL     logic              132      0     11.547
NAND2x1p5_ASAP7_75t_L    logic                7      0      0.816
NAND2x1p5_ASAP7_75t_R    logic                2      0      0.233
NAND2x1p5_ASAP7_75t_SL   logic               28      0      3.266
NAND2x2_ASAP7_75t_R      logic                1      0      0.146
NAND2x2_ASAP7_75t_SL     logic                7      0      1.021
NAND3x1_ASAP7_75t_L      logic                1      0      0.160
NAND3x1_ASAP7_75t_SL     logic                1      0      0.160
NOR2x1_ASAP7_75t_L       logic              229      0     20.033
NOR2x1_ASAP7_75t_R       logic              535      0     46.802
NOR2x1_ASAP7_75t_SL      logic              183      0     16.009
NOR2x1p5_ASAP7_75t_L     logic                2      0      0.233
NOR2x1p5_ASAP7_75t_R     logic                2      0      0.233
NOR2x1p5_ASAP7_75t_SL    logic               39      0      4.549
NOR2x2_ASAP7_75t_SL      logic               11      0      1.604
NOR3x1_ASAP7_75t_L       logic                3      0      0.481
NOR3x1_ASAP7_75t_R       logic                3      0      0.481
OA211x2_ASAP7_75t_L      logic              179      0     20.879
OA211x2_ASAP7_75t_R      logic               89      0     10.381
OA211x2_ASAP7_75t_SL     logic              216      0     25.194
OA21x2_ASAP7_75t_L       logic              340      0     34.700
OA21x2_ASAP7_75t_R       logic              524      0     53.479
OA21x2_ASAP7_75t_SL      logic              429      0     43.784
OA221x2_ASAP7_75t_SL     logic                1      0      0.233
OA222x2_ASAP7_75t_L      logic               93      0     16.271
OA222x2_ASAP7_75t_R      logic              115      0     20.120
OA222x2_ASAP7_75t_SL     logic               26      0      4.549
OA22x2_ASAP7_75t_L       logic              907      0    132.241
OA22x2_ASAP7_75t_R       logic              407      0     59.341
OA22x2_ASAP7_75t_SL      logic              114      0     16.621
OA31x2_ASAP7_75t_SL      logic                1      0      0.219
OA331x1_ASAP7_75t_L      logic              386      0     56.279
OA331x1_ASAP7_75t_R      logic              346      0     50.447
OA331x1_ASAP7_75t_SL     logic              111      0     16.184
OA331x2_ASAP7_75t_L      logic               50      0      8.019
OA331x2_ASAP7_75t_R      logic                7      0      1.123
OA331x2_ASAP7_75t_SL     logic               63      0     10.104
OA332x1_ASAP7_75t_L      logic              210      0     33.680
OA332x1_ASAP7_75t_R      logic              254      0     40.737
OA332x1_ASAP7_75t_SL     logic               42      0      6.736
OA332x2_ASAP7_75t_L      logic               20      0      3.499
OA332x2_ASAP7_75t_R      logic                6      0      1.050
OA332x2_ASAP7_75t_SL     logic               11      0      1.925
OA33x2_ASAP7_75t_L       logic               64      0      9.331
OA33x2_ASAP7_75t_R       logic                9      0      1.312
OA33x2_ASAP7_75t_SL      logic               24      0      3.499
OAI21x1_ASAP7_75t_L      logic               86      0     10.031
OAI21x1_ASAP7_75t_R      logic               84      0      9.798
OAI21x1_ASAP7_75t_SL     logic               70      0      8.165
OAI22x1_ASAP7_75t_L      logic              214      0     31.201
OAI22x1_ASAP7_75t_R      logic              477      0     69.547
OAI22x1_ASAP7_75t_SL     logic               14      0      2.041
OR2x2_ASAP7_75t_L        logic              461      0     40.328
OR2x2_ASAP7_75t_R        logic              589      0     51.526
OR2x2_ASAP7_75t_SL       logic              337      0     29.481
OR2x4_ASAP7_75t_SL       logic                1      0      0.117
OR2x6_ASAP7_75t_SL       logic               57      0      9.973
OR3x1_ASAP7_75t_L        logic               58      0      5.074
OR3x1_ASAP7_75t_R        logic               72      0      6.299
OR3x1_ASAP7_75t_SL       logic              151      0     13.209
OR3x2_ASAP7_75t_L        logic                5      0      0.510
OR3x2_ASAP7_75t_R        logic                3      0      0.306
OR3x2_ASAP7_75t_SL       logic               61      0      6.226
OR3x4_ASAP7_75t_L        logic                1      0      0.131
OR3x4_ASAP7_75t_SL       logic                3      0      0.394
OR4x1_ASAP7_75t_L        logic               41      0      4.184
OR4x1_ASAP7_75t_R        logic               16      0      1.633
OR4x1_ASAP7_75t_SL       logic               54      0      5.511
OR4x2_ASAP7_75t_L        logic                1      0      0.117
OR4x2_ASAP7_75t_SL       logic               38      0      4.432
OR5x1_ASAP7_75t_L        logic               19      0      2.216
OR5x1_ASAP7_75t_R        logic               37      0      4.316
OR5x1_ASAP7_75t_SL       logic               18      0      2.100
OR5x2_ASAP7_75t_SL       logic               10      0      1.312
SDFHx1_ASAP7_75t_L       logic             3857      0   1405.877
SDFHx1_ASAP7_75t_R       logic             8362      0   3047.949
SDFHx2_ASAP7_75t_L       logic             1215      0    460.582
SDFHx2_ASAP7_75t_R       logic              875      0    331.695
SDFHx3_ASAP7_75t_L       logic               76      0     29.918
SDFHx3_ASAP7_75t_R       logic              118      0     46.452
SDFHx4_ASAP7_75t_L       logic              383      0    173.108
SDFHx4_ASAP7_75t_R       logic               25      0     11.300
TAPCELL_ASAP7_75t_R      tap              10049      0    293.029
TIEHIx1_ASAP7_75t_R      logic               40      0      1.750
TIELOx1_ASAP7_75t_R      logic              409      0     17.890
XNOR2x1_ASAP7_75t_L      logic               55      0      9.623
XNOR2x1_ASAP7_75t_R      logic              312      0     54.588
XNOR2x1_ASAP7_75t_SL     logic               13      0      2.274
XNOR2x2_ASAP7_75t_L      logic               77      0     12.349
XNOR2x2_ASAP7_75t_R      logic              203      0     32.557
XNOR2x2_ASAP7_75t_SL     logic               14      0      2.245
XOR2x1_ASAP7_75t_L       logic               45      0      7.873
XOR2x1_ASAP7_75t_R       logic              337      0     58.962
XOR2x1_ASAP7_75t_SL      logic               10      0      1.750
XOR2x2_ASAP7_75t_L       logic              124      0     19.887
XOR2x2_ASAP7_75t_R       logic              415      0     66.558
XOR2x2_ASAP7_75t_SL      logic               20      0      3.208
fakeram_256x128          macro               12      0  16853.760
fakeram_256x64           macro               16      0  11235.840
=======================  ===========  =========  =====  =========

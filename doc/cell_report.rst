Cell list and Vt mix
====================

The layout ``build/eco/final.def`` has 259991 instances of 271 masters. Logic cells are the standard cells other than clock cells, taps, fill and decap. Clock cells drive a clock net of the layout (tree buffers, SRAM clock buffers and clock gates). Areas are the cells' LEF sizes in square microns.

Limits
------

The SLVT share counts logic and clock cells together, and the hold-buffer share counts instances named ``hold*`` against the area of every standard cell but taps, fill and decap, as the cell and hold-buffer checks do.

==================================  =====  ==========  ======
figure                              value  limit       result
==================================  =====  ==========  ======
instances off the approved list         0  0           pass
SLVT share of logic instances (%)   26.18  at most 28  pass
hold-buffer share of cell area (%)  3.816  under 7     pass
==================================  =====  ==========  ======

Vt mix
------

Logic cells:

====  =========  =========  =========  ==============
Vt    instances  share (%)       area  area share (%)
====  =========  =========  =========  ==============
LVT       30058      27.70   5576.500           34.91
RVT       50834      46.85   7506.294           46.99
SLVT      27617      25.45   2889.843           18.09
all      108509     100.00  15972.638          100.00
====  =========  =========  =========  ==============

Clock cells:

====  =========  =========  =======  ==============
Vt    instances  share (%)     area  area share (%)
====  =========  =========  =======  ==============
LVT          45       3.97   20.966            7.96
RVT           1       0.09    0.321            0.12
SLVT       1087      95.94  242.043           91.92
all        1133     100.00  263.329          100.00
====  =========  =========  =======  ==============

Physical and macro cells
------------------------

=====  ======================  =========  =========
kind   master                  instances       area
=====  ======================  =========  =========
tap    TAPCELL_ASAP7_75t_R         10337    301.427
fill   FILLER_ASAP7_75t_L           5718    166.737
fill   FILLER_ASAP7_75t_R          12081    352.282
fill   FILLER_ASAP7_75t_SL          4952    144.400
fill   FILLERxp5_ASAP7_75t_L        7856    114.540
fill   FILLERxp5_ASAP7_75t_R       16330    238.091
fill   FILLERxp5_ASAP7_75t_SL       6938    101.156
decap  DECAPx10_ASAP7_75t_L         4454   1428.665
decap  DECAPx10_ASAP7_75t_R        34526  11074.560
decap  DECAPx10_ASAP7_75t_SL        4705   1509.176
decap  DECAPx1_ASAP7_75t_L          2545    148.424
decap  DECAPx1_ASAP7_75t_R          5432    316.794
decap  DECAPx1_ASAP7_75t_SL         2217    129.295
decap  DECAPx2_ASAP7_75t_L          3430    300.056
decap  DECAPx2_ASAP7_75t_R          7380    645.602
decap  DECAPx2_ASAP7_75t_SL         2907    254.304
decap  DECAPx4_ASAP7_75t_L          1991    290.288
decap  DECAPx4_ASAP7_75t_R          4377    638.167
decap  DECAPx4_ASAP7_75t_SL         1614    235.321
decap  DECAPx6_ASAP7_75t_L          2289    467.231
decap  DECAPx6_ASAP7_75t_R          6280   1281.874
decap  DECAPx6_ASAP7_75t_SL         1962    400.483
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
AND2x2_ASAP7_75t_L       logic              522      0     45.665
AND2x2_ASAP7_75t_R       logic              686      0     60.011
AND2x2_ASAP7_75t_SL      logic              845      0     73.921
AND2x4_ASAP7_75t_R       logic                1      0      0.146
AND2x4_ASAP7_75t_SL      logic              208      0     30.326
AND2x6_ASAP7_75t_SL      logic                1      0      0.175
AND3x1_ASAP7_75t_L       logic              124      0     10.848
AND3x1_ASAP7_75t_R       logic              119      0     10.410
AND3x1_ASAP7_75t_SL      logic              149      0     13.035
AND3x2_ASAP7_75t_L       logic                2      0      0.204
AND3x2_ASAP7_75t_R       logic                5      0      0.510
AND3x2_ASAP7_75t_SL      logic              114      0     11.635
AND3x4_ASAP7_75t_SL      logic               13      0      2.654
AND4x1_ASAP7_75t_L       logic              104      0     10.614
AND4x1_ASAP7_75t_R       logic               72      0      7.348
AND4x1_ASAP7_75t_SL      logic              116      0     11.839
AND4x2_ASAP7_75t_R       logic                1      0      0.117
AND4x2_ASAP7_75t_SL      logic               48      0      5.599
AND5x1_ASAP7_75t_L       logic               21      0      2.449
AND5x1_ASAP7_75t_R       logic               14      0      1.633
AND5x1_ASAP7_75t_SL      logic               68      0      7.932
AND5x2_ASAP7_75t_SL      logic                1      0      0.292
AO211x2_ASAP7_75t_SL     logic               13      0      3.033
AO21x1_ASAP7_75t_L       logic              552      0     48.289
AO21x1_ASAP7_75t_R       logic              675      0     59.049
AO21x1_ASAP7_75t_SL      logic              671      0     58.699
AO21x2_ASAP7_75t_L       logic               10      0      1.021
AO21x2_ASAP7_75t_R       logic               13      0      1.327
AO21x2_ASAP7_75t_SL      logic              527      0     53.786
AO221x1_ASAP7_75t_L      logic              260      0     37.908
AO221x1_ASAP7_75t_R      logic              477      0     69.547
AO221x1_ASAP7_75t_SL     logic              513      0     74.795
AO221x2_ASAP7_75t_L      logic                1      0      0.160
AO221x2_ASAP7_75t_R      logic               15      0      2.406
AO221x2_ASAP7_75t_SL     logic              117      0     18.764
AO222x2_ASAP7_75t_L      logic             1722      0    301.281
AO222x2_ASAP7_75t_R      logic              200      0     34.992
AO222x2_ASAP7_75t_SL     logic              541      0     94.653
AO22x1_ASAP7_75t_L       logic              712      0     93.429
AO22x1_ASAP7_75t_R       logic              139      0     18.240
AO22x1_ASAP7_75t_SL      logic              779      0    102.220
AO22x2_ASAP7_75t_L       logic                4      0      0.583
AO22x2_ASAP7_75t_R       logic                8      0      1.166
AO22x2_ASAP7_75t_SL      logic               76      0     11.081
AO31x2_ASAP7_75t_L       logic                1      0      0.233
AO31x2_ASAP7_75t_SL      logic               16      0      3.732
AO32x1_ASAP7_75t_L       logic             4827      0    563.021
AO32x1_ASAP7_75t_R       logic             4857      0    566.520
AO32x1_ASAP7_75t_SL      logic             2784      0    324.726
AO32x2_ASAP7_75t_L       logic               87      0     11.416
AO32x2_ASAP7_75t_R       logic              167      0     21.914
AO32x2_ASAP7_75t_SL      logic              157      0     20.602
AO331x1_ASAP7_75t_L      logic              171      0     24.932
AO331x1_ASAP7_75t_R      logic              720      0    104.976
AO331x1_ASAP7_75t_SL     logic              206      0     30.035
AO331x2_ASAP7_75t_L      logic                2      0      0.321
AO331x2_ASAP7_75t_SL     logic               46      0      7.377
AO332x1_ASAP7_75t_L      logic              628      0    100.719
AO332x1_ASAP7_75t_R      logic              347      0     55.652
AO332x1_ASAP7_75t_SL     logic              250      0     40.095
AO332x2_ASAP7_75t_L      logic                2      0      0.350
AO332x2_ASAP7_75t_R      logic                7      0      1.225
AO332x2_ASAP7_75t_SL     logic               16      0      2.799
AO33x2_ASAP7_75t_L       logic               26      0      3.791
AO33x2_ASAP7_75t_R       logic               68      0      9.914
AO33x2_ASAP7_75t_SL      logic               18      0      2.624
AOI211x1_ASAP7_75t_L     logic               18      0      3.149
AOI211x1_ASAP7_75t_R     logic                7      0      1.225
AOI211x1_ASAP7_75t_SL    logic               33      0      5.774
AOI21x1_ASAP7_75t_L      logic              211      0     24.611
AOI21x1_ASAP7_75t_R      logic              145      0     16.913
AOI21x1_ASAP7_75t_SL     logic              273      0     31.843
AOI221x1_ASAP7_75t_L     logic                3      0      0.612
AOI221x1_ASAP7_75t_R     logic                1      0      0.204
AOI221x1_ASAP7_75t_SL    logic               12      0      2.449
AOI22x1_ASAP7_75t_L      logic               47      0      6.853
AOI22x1_ASAP7_75t_R      logic              100      0     14.580
AOI22x1_ASAP7_75t_SL     logic               20      0      2.916
BUFx10_ASAP7_75t_R       logic                5      0      1.021
BUFx12_ASAP7_75t_R       logic                1      0      0.233
BUFx12f_ASAP7_75t_R      logic                1      0      0.262
BUFx12f_ASAP7_75t_SL     clock/logic        501    493    131.482
BUFx16f_ASAP7_75t_SL     clock/logic         57     55     18.283
BUFx24_ASAP7_75t_SL      clock               33     33     14.434
BUFx2_ASAP7_75t_L        logic              240      0     17.496
BUFx2_ASAP7_75t_R        logic             5932      0    432.443
BUFx2_ASAP7_75t_SL       logic              267      0     19.464
BUFx3_ASAP7_75t_L        logic               53      0      4.636
BUFx3_ASAP7_75t_R        logic              487      0     42.603
BUFx3_ASAP7_75t_SL       logic              924      0     80.832
BUFx4_ASAP7_75t_L        logic               20      0      2.041
BUFx4_ASAP7_75t_R        logic             2512      0    256.375
BUFx4_ASAP7_75t_SL       clock/logic        143    109     14.595
BUFx4f_ASAP7_75t_L       logic               42      0      4.899
BUFx4f_ASAP7_75t_R       logic               11      0      1.283
BUFx4f_ASAP7_75t_SL      logic               17      0      1.983
BUFx5_ASAP7_75t_L        logic               18      0      2.100
BUFx5_ASAP7_75t_R        logic              254      0     29.627
BUFx5_ASAP7_75t_SL       logic               65      0      7.582
BUFx6f_ASAP7_75t_L       logic               11      0      1.604
BUFx6f_ASAP7_75t_R       logic               14      0      2.041
BUFx6f_ASAP7_75t_SL      logic              293      0     42.719
BUFx8_ASAP7_75t_R        logic               39      0      6.823
BUFx8_ASAP7_75t_SL       clock/logic        398    397     69.634
CKINVDCx16_ASAP7_75t_L   logic                1      0      0.437
CKINVDCx20_ASAP7_75t_L   logic                2      0      1.108
DECAPx10_ASAP7_75t_L     decap             4454      0   1428.665
DECAPx10_ASAP7_75t_R     decap            34526      0  11074.560
DECAPx10_ASAP7_75t_SL    decap             4705      0   1509.176
DECAPx1_ASAP7_75t_L      decap             2545      0    148.424
DECAPx1_ASAP7_75t_R      decap             5432      0    316.794
DECAPx1_ASAP7_75t_SL     decap             2217      0    129.295
DECAPx2_ASAP7_75t_L      decap             3430      0    300.056
DECAPx2_ASAP7_75t_R      decap             7380      0    645.602
DECAPx2_ASAP7_75t_SL     decap             2907      0    254.304
DECAPx4_ASAP7_75t_L      decap             1991      0    290.288
DECAPx4_ASAP7_75t_R      decap             4377      0    638.167
DECAPx4_ASAP7_75t_SL     decap             1614      0    235.321
DECAPx6_ASAP7_75t_L      decap             2289      0    467.231
DECAPx6_ASAP7_75t_R      decap             6280      0   1281.874
DECAPx6_ASAP7_75t_SL     decap             1962      0    400.483
DFFASRHQNx1_ASAP7_75t_L  logic                3      0      1.137
DFFASRHQNx1_ASAP7_75t_R  logic               10      0      3.791
FAx1_ASAP7_75t_L         logic             2018      0    411.914
FAx1_ASAP7_75t_R         logic              669      0    136.556
FAx1_ASAP7_75t_SL        logic             2623      0    535.407
FILLER_ASAP7_75t_L       fill              5718      0    166.737
FILLER_ASAP7_75t_R       fill             12081      0    352.282
FILLER_ASAP7_75t_SL      fill              4952      0    144.400
FILLERxp5_ASAP7_75t_L    fill              7856      0    114.540
FILLERxp5_ASAP7_75t_R    fill             16330      0    238.091
FILLERxp5_ASAP7_75t_SL   fill              6938      0    101.156
ICGx2_ASAP7_75t_L        clock                6      6      1.662
ICGx3_ASAP7_75t_L        clock               13     13      3.791
ICGx4DC_ASAP7_75t_L      clock                1      1      0.700
ICGx4_ASAP7_75t_L        clock                2      2      0.612
ICGx5_ASAP7_75t_L        clock                5      5      1.604
ICGx5_ASAP7_75t_R        clock                1      1      0.321
ICGx6p67DC_ASAP7_75t_L   clock                2      2      1.400
ICGx8DC_ASAP7_75t_L      clock               16     16     11.197
INVx11_ASAP7_75t_L       logic                5      0      0.948
INVx11_ASAP7_75t_R       logic                6      0      1.137
INVx11_ASAP7_75t_SL      logic                4      0      0.758
INVx13_ASAP7_75t_L       logic                3      0      0.656
INVx13_ASAP7_75t_R       logic                2      0      0.437
INVx1_ASAP7_75t_L        logic             4058      0    177.497
INVx1_ASAP7_75t_R        logic            12519      0    547.581
INVx1_ASAP7_75t_SL       logic             5508      0    240.920
INVx2_ASAP7_75t_L        logic              273      0     15.921
INVx2_ASAP7_75t_R        logic             1040      0     60.653
INVx2_ASAP7_75t_SL       logic             2199      0    128.246
INVx3_ASAP7_75t_L        logic               94      0      6.853
INVx3_ASAP7_75t_R        logic              116      0      8.456
INVx3_ASAP7_75t_SL       logic              562      0     40.970
INVx4_ASAP7_75t_L        logic               35      0      3.062
INVx4_ASAP7_75t_R        logic              361      0     31.580
INVx4_ASAP7_75t_SL       logic              458      0     40.066
INVx5_ASAP7_75t_L        logic               40      0      4.082
INVx5_ASAP7_75t_R        logic               58      0      5.919
INVx5_ASAP7_75t_SL       logic              144      0     14.697
INVx6_ASAP7_75t_L        logic                4      0      0.467
INVx6_ASAP7_75t_R        logic               14      0      1.633
INVx6_ASAP7_75t_SL       logic              158      0     18.429
INVx8_ASAP7_75t_L        logic               12      0      1.750
INVx8_ASAP7_75t_R        logic                5      0      0.729
INVx8_ASAP7_75t_SL       logic               46      0      6.707
MAJx2_ASAP7_75t_L        logic               90      0     11.810
MAJx2_ASAP7_75t_R        logic               33      0      4.330
MAJx2_ASAP7_75t_SL       logic              460      0     60.361
MAJx3_ASAP7_75t_SL       logic               54      0      7.873
NAND2x1_ASAP7_75t_L      logic              277      0     24.232
NAND2x1_ASAP7_75t_R      logic              421      0     36.829
NAND2x1_ASAP7_75t_SL     logic              243      0     21.258
NAND2x1p5_ASAP7_75t_R    logic                1      0      0.117
NAND2x1p5_ASAP7_75t_SL   logic               27      0      3.149
NAND2x2_ASAP7_75t_R      logic                1      0      0.146
NAND2x2_ASAP7_75t_SL     logic                5      0      0.729
NAND3x1_ASAP7_75t_L      logic                1      0      0.160
NAND3x1_ASAP7_75t_SL     logic                4      0      0.642
NOR2x1_ASAP7_75t_L       logic              300      0     26.244
NOR2x1_ASAP7_75t_R       logic              579      0     50.651
NOR2x1_ASAP7_75t_SL      logic              431      0     37.704
NOR2x1p5_ASAP7_75t_L     logic                2      0      0.233
NOR2x1p5_ASAP7_75t_R     logic                3      0      0.350
NOR2x1p5_ASAP7_75t_SL    logic               59      0      6.882
NOR2x2_ASAP7_75t_L       logic                1      0      0.146
NOR2x2_ASAP7_75t_R       logic                1      0      0.146
NOR2x2_ASAP7_75t_SL      logic               10      0      1.458
NOR3x1_ASAP7_75t_L       logic                1      0      0.160
NOR3x1_ASAP7_75t_R       logic                2      0      0.321
NOR3x1_ASAP7_75t_SL      logic               17      0      2.726
OA211x2_ASAP7_75t_L      logic              130      0     15.163
OA211x2_ASAP7_75t_R      logic               92      0     10.731
OA211x2_ASAP7_75t_SL     logic              295      0     34.409
OA21x2_ASAP7_75t_L       logic              523      0     53.377
OA21x2_ASAP7_75t_R       logic              661      0     67.462
OA21x2_ASAP7_75t_SL      logic              660      0     67.360
OA221x2_ASAP7_75t_SL     logic                1      0      0.233
OA222x2_ASAP7_75t_L      logic              243      0     42.515
OA222x2_ASAP7_75t_R      logic              170      0     29.743
OA222x2_ASAP7_75t_SL     logic               85      0     14.872
OA22x2_ASAP7_75t_L       logic              757      0    110.371
OA22x2_ASAP7_75t_R       logic              213      0     31.055
OA22x2_ASAP7_75t_SL      logic              493      0     71.879
OA31x2_ASAP7_75t_SL      logic                2      0      0.437
OA331x1_ASAP7_75t_L      logic              189      0     27.556
OA331x1_ASAP7_75t_R      logic              260      0     37.908
OA331x1_ASAP7_75t_SL     logic              260      0     37.908
OA331x2_ASAP7_75t_L      logic                6      0      0.962
OA331x2_ASAP7_75t_SL     logic               69      0     11.066
OA332x1_ASAP7_75t_L      logic              197      0     31.595
OA332x1_ASAP7_75t_R      logic              278      0     44.586
OA332x1_ASAP7_75t_SL     logic              140      0     22.453
OA332x2_ASAP7_75t_L      logic                2      0      0.350
OA332x2_ASAP7_75t_R      logic               22      0      3.849
OA332x2_ASAP7_75t_SL     logic               16      0      2.799
OA33x2_ASAP7_75t_L       logic               55      0      8.019
OA33x2_ASAP7_75t_R       logic                8      0      1.166
OA33x2_ASAP7_75t_SL      logic               41      0      5.978
OAI21x1_ASAP7_75t_L      logic              138      0     16.096
OAI21x1_ASAP7_75t_R      logic              158      0     18.429
OAI21x1_ASAP7_75t_SL     logic              260      0     30.326
OAI22x1_ASAP7_75t_L      logic              308      0     44.906
OAI22x1_ASAP7_75t_R      logic              328      0     47.822
OAI22x1_ASAP7_75t_SL     logic               32      0      4.666
OR2x2_ASAP7_75t_L        logic              762      0     66.660
OR2x2_ASAP7_75t_R        logic              910      0     79.607
OR2x2_ASAP7_75t_SL       logic             1003      0     87.742
OR2x4_ASAP7_75t_SL       logic                3      0      0.350
OR2x6_ASAP7_75t_SL       logic               42      0      7.348
OR3x1_ASAP7_75t_L        logic               69      0      6.036
OR3x1_ASAP7_75t_R        logic               98      0      8.573
OR3x1_ASAP7_75t_SL       logic              386      0     33.767
OR3x2_ASAP7_75t_L        logic                4      0      0.408
OR3x2_ASAP7_75t_R        logic                3      0      0.306
OR3x2_ASAP7_75t_SL       logic               68      0      6.940
OR3x4_ASAP7_75t_SL       logic                3      0      0.394
OR4x1_ASAP7_75t_L        logic               21      0      2.143
OR4x1_ASAP7_75t_R        logic               20      0      2.041
OR4x1_ASAP7_75t_SL       logic              131      0     13.370
OR4x2_ASAP7_75t_R        logic                1      0      0.117
OR4x2_ASAP7_75t_SL       logic               30      0      3.499
OR5x1_ASAP7_75t_L        logic               32      0      3.732
OR5x1_ASAP7_75t_R        logic               25      0      2.916
OR5x1_ASAP7_75t_SL       logic               42      0      4.899
OR5x2_ASAP7_75t_SL       logic               12      0      1.575
SDFHx1_ASAP7_75t_L       logic             6405      0   2334.623
SDFHx1_ASAP7_75t_R       logic             9992      0   3642.084
SDFHx2_ASAP7_75t_L       logic              951      0    360.505
SDFHx2_ASAP7_75t_R       logic              770      0    291.892
SDFHx3_ASAP7_75t_L       logic               43      0     16.927
SDFHx3_ASAP7_75t_R       logic              114      0     44.877
SDFHx4_ASAP7_75t_L       logic              557      0    251.753
SDFHx4_ASAP7_75t_R       logic               23      0     10.396
TAPCELL_ASAP7_75t_R      tap              10337      0    301.427
TIEHIx1_ASAP7_75t_R      logic               40      0      1.750
TIELOx1_ASAP7_75t_R      logic              419      0     18.327
XNOR2x1_ASAP7_75t_L      logic              222      0     38.841
XNOR2x1_ASAP7_75t_R      logic              606      0    106.026
XNOR2x1_ASAP7_75t_SL     logic               73      0     12.772
XNOR2x2_ASAP7_75t_L      logic              154      0     24.699
XNOR2x2_ASAP7_75t_R      logic              331      0     53.086
XNOR2x2_ASAP7_75t_SL     logic               78      0     12.510
XOR2x1_ASAP7_75t_L       logic              297      0     51.963
XOR2x1_ASAP7_75t_R       logic              739      0    129.295
XOR2x1_ASAP7_75t_SL      logic               55      0      9.623
XOR2x2_ASAP7_75t_L       logic              332      0     53.246
XOR2x2_ASAP7_75t_R       logic              612      0     98.153
XOR2x2_ASAP7_75t_SL      logic               83      0     13.312
fakeram_256x128          macro               12      0  16853.760
fakeram_256x64           macro               16      0  11235.840
=======================  ===========  =========  =====  =========

Cell list and Vt mix
====================

The layout ``build/l8/eco/final.def`` has 212103 instances of 280 masters. Logic cells are the standard cells other than clock cells, taps, fill and decap. Clock cells drive a clock net of the layout (tree buffers, SRAM clock buffers and clock gates). Areas are the cells' LEF sizes in square microns. This page is written by ``scripts/cell_report.py`` (``make views``).

Limits
------

The SLVT share counts logic and clock cells together, and the hold-buffer share counts instances named ``hold*`` against the area of every standard cell but taps, fill and decap, as the cell and hold-buffer checks do.

==================================  =====  ==========  ======
figure                              value  limit       result
==================================  =====  ==========  ======
instances off the approved list         0  0           pass
SLVT share of logic instances (%)   18.59  at most 28  pass
hold-buffer share of cell area (%)  3.644  under 7     pass
==================================  =====  ==========  ======

Vt mix
------

Logic cells:

====  =========  =========  =========  ==============
Vt    instances  share (%)       area  area share (%)
====  =========  =========  =========  ==============
LVT       26742      31.99   4455.619           36.41
RVT       41899      50.12   6358.557           51.97
SLVT      14950      17.88   1422.031           11.62
all       83591     100.00  12236.207          100.00
====  =========  =========  =========  ==============

Clock cells:

====  =========  =========  =======  ==============
Vt    instances  share (%)     area  area share (%)
====  =========  =========  =======  ==============
LVT          30       3.92   13.778            7.67
RVT           1       0.13    0.321            0.18
SLVT        735      95.95  165.512           92.15
all         766     100.00  179.611          100.00
====  =========  =========  =======  ==============

Physical and macro cells
------------------------

=====  ======================  =========  =========
kind   master                  instances       area
=====  ======================  =========  =========
tap    TAPCELL_ASAP7_75t_R         10049    293.029
fill   FILLER_ASAP7_75t_L           4727    137.839
fill   FILLER_ASAP7_75t_R           9947    290.055
fill   FILLER_ASAP7_75t_SL          2728     79.548
fill   FILLERxp5_ASAP7_75t_L        7116    103.751
fill   FILLERxp5_ASAP7_75t_R       13405    195.445
fill   FILLERxp5_ASAP7_75t_SL       4106     59.865
decap  DECAPx10_ASAP7_75t_L         3829   1228.190
decap  DECAPx10_ASAP7_75t_R        37335  11975.575
decap  DECAPx10_ASAP7_75t_SL        2532    812.164
decap  DECAPx1_ASAP7_75t_L          2238    130.520
decap  DECAPx1_ASAP7_75t_R          4315    251.651
decap  DECAPx1_ASAP7_75t_SL         1298     75.699
decap  DECAPx2_ASAP7_75t_L          2863    250.455
decap  DECAPx2_ASAP7_75t_R          6016    526.280
decap  DECAPx2_ASAP7_75t_SL         1555    136.031
decap  DECAPx4_ASAP7_75t_L          1491    217.388
decap  DECAPx4_ASAP7_75t_R          3567    520.069
decap  DECAPx4_ASAP7_75t_SL          782    114.016
decap  DECAPx6_ASAP7_75t_L          1851    377.826
decap  DECAPx6_ASAP7_75t_R          4932   1006.720
decap  DECAPx6_ASAP7_75t_SL         1036    211.468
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
AND2x2_ASAP7_75t_L       logic              475      0     41.553
AND2x2_ASAP7_75t_R       logic              474      0     41.466
AND2x2_ASAP7_75t_SL      logic              594      0     51.963
AND2x4_ASAP7_75t_L       logic               10      0      1.458
AND2x4_ASAP7_75t_R       logic                4      0      0.583
AND2x4_ASAP7_75t_SL      logic              177      0     25.807
AND2x6_ASAP7_75t_R       logic                1      0      0.175
AND2x6_ASAP7_75t_SL      logic                1      0      0.175
AND3x1_ASAP7_75t_L       logic              107      0      9.360
AND3x1_ASAP7_75t_R       logic              111      0      9.710
AND3x1_ASAP7_75t_SL      logic              190      0     16.621
AND3x2_ASAP7_75t_L       logic                5      0      0.510
AND3x2_ASAP7_75t_R       logic                3      0      0.306
AND3x2_ASAP7_75t_SL      logic              110      0     11.227
AND3x4_ASAP7_75t_L       logic                1      0      0.204
AND3x4_ASAP7_75t_SL      logic                3      0      0.612
AND4x1_ASAP7_75t_L       logic               51      0      5.205
AND4x1_ASAP7_75t_R       logic               37      0      3.776
AND4x1_ASAP7_75t_SL      logic               72      0      7.348
AND4x2_ASAP7_75t_L       logic                3      0      0.350
AND4x2_ASAP7_75t_R       logic                1      0      0.117
AND4x2_ASAP7_75t_SL      logic               49      0      5.715
AND5x1_ASAP7_75t_L       logic                7      0      0.816
AND5x1_ASAP7_75t_R       logic                9      0      1.050
AND5x1_ASAP7_75t_SL      logic               36      0      4.199
AO211x2_ASAP7_75t_L      logic                4      0      0.933
AO211x2_ASAP7_75t_SL     logic               20      0      4.666
AO21x1_ASAP7_75t_L       logic              408      0     35.692
AO21x1_ASAP7_75t_R       logic              417      0     36.479
AO21x1_ASAP7_75t_SL      logic              421      0     36.829
AO21x2_ASAP7_75t_L       logic               49      0      5.001
AO21x2_ASAP7_75t_R       logic               16      0      1.633
AO21x2_ASAP7_75t_SL      logic              413      0     42.151
AO221x1_ASAP7_75t_L      logic              298      0     43.448
AO221x1_ASAP7_75t_R      logic              389      0     56.716
AO221x1_ASAP7_75t_SL     logic              184      0     26.827
AO221x2_ASAP7_75t_L      logic               25      0      4.010
AO221x2_ASAP7_75t_R      logic                9      0      1.443
AO221x2_ASAP7_75t_SL     logic               79      0     12.670
AO222x2_ASAP7_75t_L      logic              720      0    125.971
AO222x2_ASAP7_75t_R      logic              180      0     31.493
AO222x2_ASAP7_75t_SL     logic               73      0     12.772
AO22x1_ASAP7_75t_L       logic             1559      0    204.572
AO22x1_ASAP7_75t_R       logic               96      0     12.597
AO22x1_ASAP7_75t_SL      logic              410      0     53.800
AO22x2_ASAP7_75t_L       logic              196      0     28.577
AO22x2_ASAP7_75t_R       logic                1      0      0.146
AO22x2_ASAP7_75t_SL      logic              156      0     22.745
AO31x2_ASAP7_75t_L       logic                4      0      0.933
AO31x2_ASAP7_75t_R       logic                2      0      0.467
AO31x2_ASAP7_75t_SL      logic               11      0      2.566
AO32x1_ASAP7_75t_L       logic             5045      0    588.449
AO32x1_ASAP7_75t_R       logic             5079      0    592.415
AO32x1_ASAP7_75t_SL      logic              489      0     57.037
AO32x2_ASAP7_75t_L       logic              178      0     23.357
AO32x2_ASAP7_75t_R       logic               55      0      7.217
AO32x2_ASAP7_75t_SL      logic               55      0      7.217
AO331x1_ASAP7_75t_L      logic              195      0     28.431
AO331x1_ASAP7_75t_R      logic              196      0     28.577
AO331x1_ASAP7_75t_SL     logic               78      0     11.372
AO331x2_ASAP7_75t_L      logic               11      0      1.764
AO331x2_ASAP7_75t_R      logic                1      0      0.160
AO331x2_ASAP7_75t_SL     logic               48      0      7.698
AO332x1_ASAP7_75t_L      logic              616      0     98.794
AO332x1_ASAP7_75t_R      logic              430      0     68.963
AO332x1_ASAP7_75t_SL     logic               66      0     10.585
AO332x2_ASAP7_75t_L      logic               36      0      6.299
AO332x2_ASAP7_75t_R      logic               74      0     12.947
AO332x2_ASAP7_75t_SL     logic               16      0      2.799
AO33x2_ASAP7_75t_L       logic               13      0      1.895
AO33x2_ASAP7_75t_R       logic               89      0     12.976
AO33x2_ASAP7_75t_SL      logic                4      0      0.583
AOI211x1_ASAP7_75t_L     logic               48      0      8.398
AOI211x1_ASAP7_75t_R     logic                9      0      1.575
AOI211x1_ASAP7_75t_SL    logic               29      0      5.074
AOI21x1_ASAP7_75t_L      logic              180      0     20.995
AOI21x1_ASAP7_75t_R      logic              104      0     12.131
AOI21x1_ASAP7_75t_SL     logic              249      0     29.043
AOI221x1_ASAP7_75t_L     logic               11      0      2.245
AOI221x1_ASAP7_75t_SL    logic               21      0      4.287
AOI22x1_ASAP7_75t_L      logic               94      0     13.705
AOI22x1_ASAP7_75t_R      logic              109      0     15.892
AOI22x1_ASAP7_75t_SL     logic               45      0      6.561
BUFx10_ASAP7_75t_L       logic                1      0      0.204
BUFx10_ASAP7_75t_R       logic                7      0      1.429
BUFx10_ASAP7_75t_SL      logic                3      0      0.612
BUFx12f_ASAP7_75t_L      logic                1      0      0.262
BUFx12f_ASAP7_75t_R      logic                1      0      0.262
BUFx12f_ASAP7_75t_SL     clock/logic        336    328     88.180
BUFx16f_ASAP7_75t_SL     clock/logic         53     50     17.000
BUFx24_ASAP7_75t_SL      clock               28     28     12.247
BUFx2_ASAP7_75t_L        logic              130      0      9.477
BUFx2_ASAP7_75t_R        logic             3739      0    272.573
BUFx2_ASAP7_75t_SL       logic              143      0     10.425
BUFx3_ASAP7_75t_L        logic               55      0      4.811
BUFx3_ASAP7_75t_R        logic              443      0     38.754
BUFx3_ASAP7_75t_SL       logic              372      0     32.543
BUFx4_ASAP7_75t_L        logic               36      0      3.674
BUFx4_ASAP7_75t_R        logic             2333      0    238.106
BUFx4_ASAP7_75t_SL       clock/logic         96     88      9.798
BUFx4f_ASAP7_75t_L       logic               29      0      3.383
BUFx4f_ASAP7_75t_R       logic               15      0      1.750
BUFx4f_ASAP7_75t_SL      logic                9      0      1.050
BUFx5_ASAP7_75t_L        logic               12      0      1.400
BUFx5_ASAP7_75t_R        logic              226      0     26.361
BUFx5_ASAP7_75t_SL       logic               30      0      3.499
BUFx6f_ASAP7_75t_L       logic               33      0      4.811
BUFx6f_ASAP7_75t_R       logic               26      0      3.791
BUFx6f_ASAP7_75t_SL      logic              139      0     20.266
BUFx8_ASAP7_75t_L        logic                3      0      0.525
BUFx8_ASAP7_75t_R        logic               57      0      9.973
BUFx8_ASAP7_75t_SL       clock              241    241     42.165
CKINVDCx16_ASAP7_75t_R   logic                1      0      0.437
CKINVDCx16_ASAP7_75t_SL  logic                1      0      0.437
CKINVDCx20_ASAP7_75t_L   logic                1      0      0.554
DECAPx10_ASAP7_75t_L     decap             3829      0   1228.190
DECAPx10_ASAP7_75t_R     decap            37335      0  11975.575
DECAPx10_ASAP7_75t_SL    decap             2532      0    812.164
DECAPx1_ASAP7_75t_L      decap             2238      0    130.520
DECAPx1_ASAP7_75t_R      decap             4315      0    251.651
DECAPx1_ASAP7_75t_SL     decap             1298      0     75.699
DECAPx2_ASAP7_75t_L      decap             2863      0    250.455
DECAPx2_ASAP7_75t_R      decap             6016      0    526.280
DECAPx2_ASAP7_75t_SL     decap             1555      0    136.031
DECAPx4_ASAP7_75t_L      decap             1491      0    217.388
DECAPx4_ASAP7_75t_R      decap             3567      0    520.069
DECAPx4_ASAP7_75t_SL     decap              782      0    114.016
DECAPx6_ASAP7_75t_L      decap             1851      0    377.826
DECAPx6_ASAP7_75t_R      decap             4932      0   1006.720
DECAPx6_ASAP7_75t_SL     decap             1036      0    211.468
DFFASRHQNx1_ASAP7_75t_L  logic                5      0      1.895
DFFASRHQNx1_ASAP7_75t_R  logic               10      0      3.791
FAx1_ASAP7_75t_L         logic             1439      0    293.729
FAx1_ASAP7_75t_R         logic              541      0    110.429
FAx1_ASAP7_75t_SL        logic              761      0    155.335
FILLER_ASAP7_75t_L       fill              4727      0    137.839
FILLER_ASAP7_75t_R       fill              9947      0    290.055
FILLER_ASAP7_75t_SL      fill              2728      0     79.548
FILLERxp5_ASAP7_75t_L    fill              7116      0    103.751
FILLERxp5_ASAP7_75t_R    fill             13405      0    195.445
FILLERxp5_ASAP7_75t_SL   fill              4106      0     59.865
ICGx2_ASAP7_75t_L        clock                2      2      0.554
ICGx3_ASAP7_75t_L        clock                7      7      2.041
ICGx4_ASAP7_75t_L        clock                7      7      2.143
ICGx5_ASAP7_75t_L        clock                2      2      0.642
ICGx5_ASAP7_75t_R        clock                1      1      0.321
ICGx8DC_ASAP7_75t_L      clock               12     12      8.398
INVx11_ASAP7_75t_L       logic                1      0      0.190
INVx11_ASAP7_75t_R       logic                6      0      1.137
INVx13_ASAP7_75t_L       logic                2      0      0.437
INVx1_ASAP7_75t_L        logic             3964      0    173.385
INVx1_ASAP7_75t_R        logic            10079      0    440.855
INVx1_ASAP7_75t_SL       logic             3341      0    146.135
INVx2_ASAP7_75t_L        logic              492      0     28.693
INVx2_ASAP7_75t_R        logic              905      0     52.780
INVx2_ASAP7_75t_SL       logic             1650      0     96.228
INVx3_ASAP7_75t_L        logic               73      0      5.322
INVx3_ASAP7_75t_R        logic              116      0      8.456
INVx3_ASAP7_75t_SL       logic              404      0     29.452
INVx4_ASAP7_75t_L        logic               77      0      6.736
INVx4_ASAP7_75t_R        logic              249      0     21.783
INVx4_ASAP7_75t_SL       logic              279      0     24.407
INVx5_ASAP7_75t_L        logic               22      0      2.245
INVx5_ASAP7_75t_R        logic               31      0      3.164
INVx5_ASAP7_75t_SL       logic               91      0      9.287
INVx6_ASAP7_75t_L        logic                9      0      1.050
INVx6_ASAP7_75t_R        logic                6      0      0.700
INVx6_ASAP7_75t_SL       logic               57      0      6.648
INVx8_ASAP7_75t_L        logic                5      0      0.729
INVx8_ASAP7_75t_R        logic                6      0      0.875
INVx8_ASAP7_75t_SL       logic                8      0      1.166
MAJx2_ASAP7_75t_L        logic              145      0     19.027
MAJx2_ASAP7_75t_R        logic               10      0      1.312
MAJx2_ASAP7_75t_SL       logic              220      0     28.868
MAJx3_ASAP7_75t_SL       logic               52      0      7.582
NAND2x1_ASAP7_75t_L      logic              289      0     25.282
NAND2x1_ASAP7_75t_R      logic              389      0     34.030
NAND2x1_ASAP7_75t_SL     logic              270      0     23.620
NAND2x1p5_ASAP7_75t_L    logic                8      0      0.933
NAND2x1p5_ASAP7_75t_R    logic                7      0      0.816
NAND2x1p5_ASAP7_75t_SL   logic               63      0      7.348
NAND2x2_ASAP7_75t_L      logic                1      0      0.146
NAND2x2_ASAP7_75t_SL     logic                7      0      1.021
NAND3x1_ASAP7_75t_L      logic                3      0      0.481
NAND3x1_ASAP7_75t_SL     logic               19      0      3.047
NAND3x2_ASAP7_75t_SL     logic                1      0      0.292
NOR2x1_ASAP7_75t_L       logic              264      0     23.095
NOR2x1_ASAP7_75t_R       logic              506      0     44.265
NOR2x1_ASAP7_75t_SL      logic              358      0     31.318
NOR2x1p5_ASAP7_75t_L     logic               12      0      1.400
NOR2x1p5_ASAP7_75t_R     logic                2      0      0.233
NOR2x1p5_ASAP7_75t_SL    logic               63      0      7.348
NOR2x2_ASAP7_75t_L       logic                1      0      0.146
NOR2x2_ASAP7_75t_SL      logic               11      0      1.604
NOR3x1_ASAP7_75t_L       logic                2      0      0.321
NOR3x1_ASAP7_75t_R       logic                5      0      0.802
NOR3x1_ASAP7_75t_SL      logic               20      0      3.208
NOR3x2_ASAP7_75t_SL      logic                1      0      0.292
OA211x2_ASAP7_75t_L      logic              116      0     13.530
OA211x2_ASAP7_75t_R      logic               84      0      9.798
OA211x2_ASAP7_75t_SL     logic               67      0      7.815
OA21x2_ASAP7_75t_L       logic              322      0     32.863
OA21x2_ASAP7_75t_R       logic              547      0     55.827
OA21x2_ASAP7_75t_SL      logic              484      0     49.397
OA221x2_ASAP7_75t_L      logic                1      0      0.233
OA221x2_ASAP7_75t_SL     logic                2      0      0.467
OA222x2_ASAP7_75t_L      logic              109      0     19.071
OA222x2_ASAP7_75t_R      logic              135      0     23.620
OA222x2_ASAP7_75t_SL     logic               21      0      3.674
OA22x2_ASAP7_75t_L       logic              911      0    132.824
OA22x2_ASAP7_75t_R       logic              319      0     46.510
OA22x2_ASAP7_75t_SL      logic              148      0     21.578
OA31x2_ASAP7_75t_L       logic                1      0      0.219
OA331x1_ASAP7_75t_L      logic              382      0     55.696
OA331x1_ASAP7_75t_R      logic              398      0     58.028
OA331x1_ASAP7_75t_SL     logic               99      0     14.434
OA331x2_ASAP7_75t_L      logic               18      0      2.887
OA331x2_ASAP7_75t_R      logic                4      0      0.642
OA331x2_ASAP7_75t_SL     logic               64      0     10.264
OA332x1_ASAP7_75t_L      logic              215      0     34.482
OA332x1_ASAP7_75t_R      logic              252      0     40.416
OA332x1_ASAP7_75t_SL     logic               36      0      5.774
OA332x2_ASAP7_75t_L      logic               13      0      2.274
OA332x2_ASAP7_75t_R      logic               13      0      2.274
OA332x2_ASAP7_75t_SL     logic                5      0      0.875
OA33x2_ASAP7_75t_L       logic               40      0      5.832
OA33x2_ASAP7_75t_R       logic               11      0      1.604
OA33x2_ASAP7_75t_SL      logic               24      0      3.499
OAI21x1_ASAP7_75t_L      logic              227      0     26.477
OAI21x1_ASAP7_75t_R      logic              105      0     12.247
OAI21x1_ASAP7_75t_SL     logic              335      0     39.074
OAI22x1_ASAP7_75t_L      logic              297      0     43.303
OAI22x1_ASAP7_75t_R      logic              427      0     62.257
OAI22x1_ASAP7_75t_SL     logic               73      0     10.643
OR2x2_ASAP7_75t_L        logic              519      0     45.402
OR2x2_ASAP7_75t_R        logic              623      0     54.500
OR2x2_ASAP7_75t_SL       logic              544      0     47.589
OR2x4_ASAP7_75t_SL       logic                7      0      0.816
OR2x6_ASAP7_75t_SL       logic               57      0      9.973
OR3x1_ASAP7_75t_L        logic               69      0      6.036
OR3x1_ASAP7_75t_R        logic               82      0      7.173
OR3x1_ASAP7_75t_SL       logic              180      0     15.746
OR3x2_ASAP7_75t_L        logic                3      0      0.306
OR3x2_ASAP7_75t_R        logic                4      0      0.408
OR3x2_ASAP7_75t_SL       logic               50      0      5.103
OR3x4_ASAP7_75t_SL       logic                3      0      0.394
OR4x1_ASAP7_75t_L        logic               28      0      2.858
OR4x1_ASAP7_75t_R        logic               22      0      2.245
OR4x1_ASAP7_75t_SL       logic               72      0      7.348
OR4x2_ASAP7_75t_L        logic                1      0      0.117
OR4x2_ASAP7_75t_SL       logic               13      0      1.516
OR5x1_ASAP7_75t_L        logic               23      0      2.683
OR5x1_ASAP7_75t_R        logic               26      0      3.033
OR5x1_ASAP7_75t_SL       logic               20      0      2.333
OR5x2_ASAP7_75t_SL       logic                5      0      0.656
SDFHx1_ASAP7_75t_L       logic             4228      0   1541.106
SDFHx1_ASAP7_75t_R       logic             8812      0   3211.974
SDFHx2_ASAP7_75t_L       logic              881      0    333.969
SDFHx2_ASAP7_75t_R       logic              484      0    183.475
SDFHx3_ASAP7_75t_L       logic               51      0     20.077
SDFHx3_ASAP7_75t_R       logic              135      0     53.144
SDFHx4_ASAP7_75t_L       logic              276      0    124.746
SDFHx4_ASAP7_75t_R       logic               42      0     18.983
TAPCELL_ASAP7_75t_R      tap              10049      0    293.029
TIEHIx1_ASAP7_75t_R      logic               42      0      1.837
TIELOx1_ASAP7_75t_R      logic              409      0     17.890
XNOR2x1_ASAP7_75t_L      logic              110      0     19.246
XNOR2x1_ASAP7_75t_R      logic              303      0     53.013
XNOR2x1_ASAP7_75t_SL     logic               35      0      6.124
XNOR2x2_ASAP7_75t_L      logic              103      0     16.519
XNOR2x2_ASAP7_75t_R      logic              190      0     30.472
XNOR2x2_ASAP7_75t_SL     logic               19      0      3.047
XOR2x1_ASAP7_75t_L       logic              139      0     24.319
XOR2x1_ASAP7_75t_R       logic              420      0     73.483
XOR2x1_ASAP7_75t_SL      logic               43      0      7.523
XOR2x2_ASAP7_75t_L       logic              195      0     31.274
XOR2x2_ASAP7_75t_R       logic              398      0     63.831
XOR2x2_ASAP7_75t_SL      logic               53      0      8.500
fakeram_256x128          macro               12      0  16853.760
fakeram_256x64           macro               16      0  11235.840
=======================  ===========  =========  =====  =========

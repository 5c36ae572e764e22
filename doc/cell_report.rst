Cell list and Vt mix
====================

The layout ``build/eco/final.def`` has 259719 instances of 269 masters. Logic cells are the standard cells other than clock cells, taps, fill and decap. Clock cells drive a clock net of the layout (tree buffers, SRAM clock buffers and clock gates). Areas are the cells' LEF sizes in square microns. This page is written by ``scripts/cell_report.py`` (``make views``).

Limits
------

The SLVT share counts logic and clock cells together, and the hold-buffer share counts instances named ``hold*`` against the area of every standard cell but taps, fill and decap, as the cell and hold-buffer checks do.

==================================  =====  ==========  ======
figure                              value  limit       result
==================================  =====  ==========  ======
instances off the approved list         0  0           pass
SLVT share of logic instances (%)   26.10  at most 28  pass
hold-buffer share of cell area (%)  3.362  under 7     pass
==================================  =====  ==========  ======

Vt mix
------

Logic cells:

====  =========  =========  =========  ==============
Vt    instances  share (%)       area  area share (%)
====  =========  =========  =========  ==============
LVT       31112      28.63   5684.757           35.53
RVT       50122      46.13   7467.089           46.67
SLVT      27419      25.24   2848.670           17.80
all      108653     100.00  16000.515          100.00
====  =========  =========  =========  ==============

Clock cells:

====  =========  =========  =======  ==============
Vt    instances  share (%)     area  area share (%)
====  =========  =========  =======  ==============
LVT          45       3.36   23.503            8.69
RVT           1       0.07    0.292            0.11
SLVT       1294      96.57  246.796           91.21
all        1340     100.00  270.590          100.00
====  =========  =========  =======  ==============

Physical and macro cells
------------------------

=====  ======================  =========  =========
kind   master                  instances       area
=====  ======================  =========  =========
tap    TAPCELL_ASAP7_75t_R         10337    301.427
fill   FILLER_ASAP7_75t_L           5744    167.495
fill   FILLER_ASAP7_75t_R          11746    342.513
fill   FILLER_ASAP7_75t_SL          4882    142.359
fill   FILLERxp5_ASAP7_75t_L        8064    117.573
fill   FILLERxp5_ASAP7_75t_R       16053    234.053
fill   FILLERxp5_ASAP7_75t_SL       6853     99.917
decap  DECAPx10_ASAP7_75t_L         5549   1779.897
decap  DECAPx10_ASAP7_75t_R        33103  10618.118
decap  DECAPx10_ASAP7_75t_SL        5037   1615.668
decap  DECAPx1_ASAP7_75t_L          2736    159.564
decap  DECAPx1_ASAP7_75t_R          5300    309.096
decap  DECAPx1_ASAP7_75t_SL         2383    138.977
decap  DECAPx2_ASAP7_75t_L          3545    310.117
decap  DECAPx2_ASAP7_75t_R          7168    627.057
decap  DECAPx2_ASAP7_75t_SL         2790    244.069
decap  DECAPx4_ASAP7_75t_L          1948    284.018
decap  DECAPx4_ASAP7_75t_R          4351    634.376
decap  DECAPx4_ASAP7_75t_SL         1616    235.613
decap  DECAPx6_ASAP7_75t_L          2342    478.049
decap  DECAPx6_ASAP7_75t_R          6151   1255.542
decap  DECAPx6_ASAP7_75t_SL         2000    408.240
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
AND2x2_ASAP7_75t_L       logic              535      0     46.802
AND2x2_ASAP7_75t_R       logic              678      0     59.311
AND2x2_ASAP7_75t_SL      logic              885      0     77.420
AND2x4_ASAP7_75t_R       logic                2      0      0.292
AND2x4_ASAP7_75t_SL      logic              172      0     25.078
AND2x6_ASAP7_75t_SL      logic                3      0      0.525
AND3x1_ASAP7_75t_L       logic              122      0     10.673
AND3x1_ASAP7_75t_R       logic              129      0     11.285
AND3x1_ASAP7_75t_SL      logic              156      0     13.647
AND3x2_ASAP7_75t_L       logic                2      0      0.204
AND3x2_ASAP7_75t_R       logic                2      0      0.204
AND3x2_ASAP7_75t_SL      logic              154      0     15.717
AND3x4_ASAP7_75t_SL      logic                4      0      0.816
AND4x1_ASAP7_75t_L       logic               98      0     10.002
AND4x1_ASAP7_75t_R       logic               86      0      8.777
AND4x1_ASAP7_75t_SL      logic              102      0     10.410
AND4x2_ASAP7_75t_L       logic                1      0      0.117
AND4x2_ASAP7_75t_R       logic                1      0      0.117
AND4x2_ASAP7_75t_SL      logic               37      0      4.316
AND5x1_ASAP7_75t_L       logic               24      0      2.799
AND5x1_ASAP7_75t_R       logic                8      0      0.933
AND5x1_ASAP7_75t_SL      logic               46      0      5.365
AO211x2_ASAP7_75t_SL     logic               19      0      4.432
AO21x1_ASAP7_75t_L       logic              529      0     46.277
AO21x1_ASAP7_75t_R       logic              692      0     60.536
AO21x1_ASAP7_75t_SL      logic              636      0     55.637
AO21x2_ASAP7_75t_L       logic               12      0      1.225
AO21x2_ASAP7_75t_R       logic               13      0      1.327
AO21x2_ASAP7_75t_SL      logic              552      0     56.337
AO221x1_ASAP7_75t_L      logic              285      0     41.553
AO221x1_ASAP7_75t_R      logic              445      0     64.881
AO221x1_ASAP7_75t_SL     logic              500      0     72.900
AO221x2_ASAP7_75t_L      logic                4      0      0.642
AO221x2_ASAP7_75t_R      logic               29      0      4.651
AO221x2_ASAP7_75t_SL     logic              133      0     21.331
AO222x2_ASAP7_75t_L      logic             1866      0    326.475
AO222x2_ASAP7_75t_R      logic              239      0     41.815
AO222x2_ASAP7_75t_SL     logic              474      0     82.931
AO22x1_ASAP7_75t_L       logic             1094      0    143.555
AO22x1_ASAP7_75t_R       logic               94      0     12.335
AO22x1_ASAP7_75t_SL      logic              831      0    109.044
AO22x2_ASAP7_75t_R       logic                1      0      0.146
AO22x2_ASAP7_75t_SL      logic               92      0     13.414
AO31x2_ASAP7_75t_SL      logic                8      0      1.866
AO32x1_ASAP7_75t_L       logic             5070      0    591.365
AO32x1_ASAP7_75t_R       logic             4895      0    570.953
AO32x1_ASAP7_75t_SL      logic             2178      0    254.042
AO32x2_ASAP7_75t_L       logic               52      0      6.823
AO32x2_ASAP7_75t_R       logic              135      0     17.715
AO32x2_ASAP7_75t_SL      logic              142      0     18.633
AO331x1_ASAP7_75t_L      logic              105      0     15.309
AO331x1_ASAP7_75t_R      logic              743      0    108.329
AO331x1_ASAP7_75t_SL     logic              198      0     28.868
AO331x2_ASAP7_75t_L      logic                1      0      0.160
AO331x2_ASAP7_75t_SL     logic               30      0      4.811
AO332x1_ASAP7_75t_L      logic              513      0     82.275
AO332x1_ASAP7_75t_R      logic              317      0     50.840
AO332x1_ASAP7_75t_SL     logic              189      0     30.312
AO332x2_ASAP7_75t_L      logic                1      0      0.175
AO332x2_ASAP7_75t_R      logic                3      0      0.525
AO332x2_ASAP7_75t_SL     logic               12      0      2.100
AO33x2_ASAP7_75t_L       logic               32      0      4.666
AO33x2_ASAP7_75t_R       logic              114      0     16.621
AO33x2_ASAP7_75t_SL      logic               18      0      2.624
AOI211x1_ASAP7_75t_L     logic               21      0      3.674
AOI211x1_ASAP7_75t_R     logic                5      0      0.875
AOI211x1_ASAP7_75t_SL    logic               44      0      7.698
AOI21x1_ASAP7_75t_L      logic              171      0     19.945
AOI21x1_ASAP7_75t_R      logic              127      0     14.813
AOI21x1_ASAP7_75t_SL     logic              289      0     33.709
AOI221x1_ASAP7_75t_L     logic                6      0      1.225
AOI221x1_ASAP7_75t_SL    logic               15      0      3.062
AOI22x1_ASAP7_75t_L      logic               52      0      7.582
AOI22x1_ASAP7_75t_R      logic              101      0     14.726
AOI22x1_ASAP7_75t_SL     logic               18      0      2.624
BUFx10_ASAP7_75t_L       logic                1      0      0.204
BUFx10_ASAP7_75t_R       logic                5      0      1.021
BUFx10_ASAP7_75t_SL      logic                2      0      0.408
BUFx12f_ASAP7_75t_L      logic                4      0      1.050
BUFx12f_ASAP7_75t_SL     clock/logic        440    431    115.474
BUFx16f_ASAP7_75t_SL     clock               35     35     11.227
BUFx24_ASAP7_75t_SL      clock               21     21      9.185
BUFx2_ASAP7_75t_L        logic              252      0     18.371
BUFx2_ASAP7_75t_R        logic             5859      0    427.121
BUFx2_ASAP7_75t_SL       logic              390      0     28.431
BUFx3_ASAP7_75t_L        logic               52      0      4.549
BUFx3_ASAP7_75t_R        logic              517      0     45.227
BUFx3_ASAP7_75t_SL       logic             1073      0     93.866
BUFx4_ASAP7_75t_L        logic               44      0      4.491
BUFx4_ASAP7_75t_R        logic             1839      0    187.688
BUFx4_ASAP7_75t_SL       clock/logic        403    383     41.130
BUFx4f_ASAP7_75t_L       logic               53      0      6.182
BUFx4f_ASAP7_75t_R       logic                6      0      0.700
BUFx4f_ASAP7_75t_SL      logic               17      0      1.983
BUFx5_ASAP7_75t_L        logic               21      0      2.449
BUFx5_ASAP7_75t_R        logic              293      0     34.176
BUFx5_ASAP7_75t_SL       logic               77      0      8.981
BUFx6f_ASAP7_75t_L       logic                4      0      0.583
BUFx6f_ASAP7_75t_R       logic               18      0      2.624
BUFx6f_ASAP7_75t_SL      logic              322      0     46.948
BUFx8_ASAP7_75t_L        logic                1      0      0.175
BUFx8_ASAP7_75t_R        logic               49      0      8.573
BUFx8_ASAP7_75t_SL       clock/logic        426    424     74.533
CKINVDCx16_ASAP7_75t_SL  logic                1      0      0.437
CKINVDCx20_ASAP7_75t_R   logic                1      0      0.554
DECAPx10_ASAP7_75t_L     decap             5549      0   1779.897
DECAPx10_ASAP7_75t_R     decap            33103      0  10618.118
DECAPx10_ASAP7_75t_SL    decap             5037      0   1615.668
DECAPx1_ASAP7_75t_L      decap             2736      0    159.564
DECAPx1_ASAP7_75t_R      decap             5300      0    309.096
DECAPx1_ASAP7_75t_SL     decap             2383      0    138.977
DECAPx2_ASAP7_75t_L      decap             3545      0    310.117
DECAPx2_ASAP7_75t_R      decap             7168      0    627.057
DECAPx2_ASAP7_75t_SL     decap             2790      0    244.069
DECAPx4_ASAP7_75t_L      decap             1948      0    284.018
DECAPx4_ASAP7_75t_R      decap             4351      0    634.376
DECAPx4_ASAP7_75t_SL     decap             1616      0    235.613
DECAPx6_ASAP7_75t_L      decap             2342      0    478.049
DECAPx6_ASAP7_75t_R      decap             6151      0   1255.542
DECAPx6_ASAP7_75t_SL     decap             2000      0    408.240
DFFASRHQNx1_ASAP7_75t_L  logic                4      0      1.516
DFFASRHQNx1_ASAP7_75t_R  logic               11      0      4.170
FAx1_ASAP7_75t_L         logic             1950      0    398.034
FAx1_ASAP7_75t_R         logic              761      0    155.335
FAx1_ASAP7_75t_SL        logic             2501      0    510.504
FILLER_ASAP7_75t_L       fill              5744      0    167.495
FILLER_ASAP7_75t_R       fill             11746      0    342.513
FILLER_ASAP7_75t_SL      fill              4882      0    142.359
FILLERxp5_ASAP7_75t_L    fill              8064      0    117.573
FILLERxp5_ASAP7_75t_R    fill             16053      0    234.053
FILLERxp5_ASAP7_75t_SL   fill              6853      0     99.917
ICGx2_ASAP7_75t_L        clock                1      1      0.277
ICGx3_ASAP7_75t_L        clock                7      7      2.041
ICGx3_ASAP7_75t_R        clock                1      1      0.292
ICGx4DC_ASAP7_75t_L      clock                1      1      0.700
ICGx4_ASAP7_75t_L        clock               11     11      3.368
ICGx5_ASAP7_75t_L        clock                1      1      0.321
ICGx6p67DC_ASAP7_75t_L   clock                1      1      0.700
ICGx8DC_ASAP7_75t_L      clock               23     23     16.096
INVx11_ASAP7_75t_L       logic                6      0      1.137
INVx11_ASAP7_75t_R       logic                4      0      0.758
INVx11_ASAP7_75t_SL      logic                3      0      0.569
INVx13_ASAP7_75t_L       logic                3      0      0.656
INVx13_ASAP7_75t_R       logic                2      0      0.437
INVx13_ASAP7_75t_SL      logic                1      0      0.219
INVx1_ASAP7_75t_L        logic             4157      0    181.827
INVx1_ASAP7_75t_R        logic            12662      0    553.836
INVx1_ASAP7_75t_SL       logic             5310      0    232.259
INVx2_ASAP7_75t_L        logic              233      0     13.589
INVx2_ASAP7_75t_R        logic              914      0     53.304
INVx2_ASAP7_75t_SL       logic             2403      0    140.143
INVx3_ASAP7_75t_L        logic               68      0      4.957
INVx3_ASAP7_75t_R        logic              112      0      8.165
INVx3_ASAP7_75t_SL       logic              544      0     39.658
INVx4_ASAP7_75t_L        logic               35      0      3.062
INVx4_ASAP7_75t_R        logic              319      0     27.906
INVx4_ASAP7_75t_SL       logic              425      0     37.179
INVx5_ASAP7_75t_L        logic               24      0      2.449
INVx5_ASAP7_75t_R        logic               54      0      5.511
INVx5_ASAP7_75t_SL       logic              153      0     15.615
INVx6_ASAP7_75t_L        logic                7      0      0.816
INVx6_ASAP7_75t_R        logic                6      0      0.700
INVx6_ASAP7_75t_SL       logic              223      0     26.011
INVx8_ASAP7_75t_L        logic               14      0      2.041
INVx8_ASAP7_75t_R        logic                2      0      0.292
INVx8_ASAP7_75t_SL       logic               72      0     10.498
MAJx2_ASAP7_75t_L        logic               89      0     11.679
MAJx2_ASAP7_75t_R        logic               26      0      3.412
MAJx2_ASAP7_75t_SL       logic              521      0     68.366
MAJx3_ASAP7_75t_SL       logic               93      0     13.559
NAND2x1_ASAP7_75t_L      logic              282      0     24.669
NAND2x1_ASAP7_75t_R      logic              424      0     37.092
NAND2x1_ASAP7_75t_SL     logic              234      0     20.470
NAND2x1p5_ASAP7_75t_R    logic                6      0      0.700
NAND2x1p5_ASAP7_75t_SL   logic               27      0      3.149
NAND2x2_ASAP7_75t_R      logic                1      0      0.146
NAND2x2_ASAP7_75t_SL     logic                3      0      0.437
NAND3x1_ASAP7_75t_L      logic                2      0      0.321
NAND3x1_ASAP7_75t_SL     logic                5      0      0.802
NOR2x1_ASAP7_75t_L       logic              262      0     22.920
NOR2x1_ASAP7_75t_R       logic              637      0     55.725
NOR2x1_ASAP7_75t_SL      logic              449      0     39.279
NOR2x1p5_ASAP7_75t_L     logic                1      0      0.117
NOR2x1p5_ASAP7_75t_R     logic                1      0      0.117
NOR2x1p5_ASAP7_75t_SL    logic               94      0     10.964
NOR2x2_ASAP7_75t_SL      logic               14      0      2.041
NOR3x1_ASAP7_75t_L       logic                1      0      0.160
NOR3x1_ASAP7_75t_R       logic                1      0      0.160
NOR3x1_ASAP7_75t_SL      logic               12      0      1.925
OA211x2_ASAP7_75t_L      logic              157      0     18.312
OA211x2_ASAP7_75t_R      logic              113      0     13.180
OA211x2_ASAP7_75t_SL     logic              285      0     33.242
OA21x2_ASAP7_75t_L       logic              561      0     57.256
OA21x2_ASAP7_75t_R       logic              701      0     71.544
OA21x2_ASAP7_75t_SL      logic              621      0     63.379
OA221x2_ASAP7_75t_SL     logic                2      0      0.467
OA222x2_ASAP7_75t_L      logic              374      0     65.435
OA222x2_ASAP7_75t_R      logic              193      0     33.767
OA222x2_ASAP7_75t_SL     logic               68      0     11.897
OA22x2_ASAP7_75t_L       logic              924      0    134.719
OA22x2_ASAP7_75t_R       logic              186      0     27.119
OA22x2_ASAP7_75t_SL      logic              358      0     52.196
OA331x1_ASAP7_75t_L      logic              258      0     37.616
OA331x1_ASAP7_75t_R      logic              268      0     39.074
OA331x1_ASAP7_75t_SL     logic              244      0     35.575
OA331x2_ASAP7_75t_L      logic                3      0      0.481
OA331x2_ASAP7_75t_SL     logic               41      0      6.576
OA332x1_ASAP7_75t_L      logic              203      0     32.557
OA332x1_ASAP7_75t_R      logic              266      0     42.661
OA332x1_ASAP7_75t_SL     logic               97      0     15.557
OA332x2_ASAP7_75t_L      logic                5      0      0.875
OA332x2_ASAP7_75t_R      logic               15      0      2.624
OA332x2_ASAP7_75t_SL     logic               14      0      2.449
OA33x2_ASAP7_75t_L       logic               76      0     11.081
OA33x2_ASAP7_75t_R       logic               10      0      1.458
OA33x2_ASAP7_75t_SL      logic               35      0      5.103
OAI21x1_ASAP7_75t_L      logic              173      0     20.179
OAI21x1_ASAP7_75t_R      logic              112      0     13.064
OAI21x1_ASAP7_75t_SL     logic              289      0     33.709
OAI22x1_ASAP7_75t_L      logic              341      0     49.718
OAI22x1_ASAP7_75t_R      logic              349      0     50.884
OAI22x1_ASAP7_75t_SL     logic               32      0      4.666
OR2x2_ASAP7_75t_L        logic              792      0     69.284
OR2x2_ASAP7_75t_R        logic              910      0     79.607
OR2x2_ASAP7_75t_SL       logic             1072      0     93.779
OR2x4_ASAP7_75t_SL       logic                3      0      0.350
OR2x6_ASAP7_75t_L        logic                1      0      0.175
OR2x6_ASAP7_75t_SL       logic               28      0      4.899
OR3x1_ASAP7_75t_L        logic               52      0      4.549
OR3x1_ASAP7_75t_R        logic               74      0      6.474
OR3x1_ASAP7_75t_SL       logic              433      0     37.879
OR3x2_ASAP7_75t_L        logic                1      0      0.102
OR3x2_ASAP7_75t_R        logic                2      0      0.204
OR3x2_ASAP7_75t_SL       logic               55      0      5.613
OR3x4_ASAP7_75t_R        logic                1      0      0.131
OR3x4_ASAP7_75t_SL       logic                3      0      0.394
OR4x1_ASAP7_75t_L        logic               29      0      2.960
OR4x1_ASAP7_75t_R        logic               11      0      1.123
OR4x1_ASAP7_75t_SL       logic              127      0     12.962
OR4x2_ASAP7_75t_SL       logic               51      0      5.949
OR5x1_ASAP7_75t_L        logic               21      0      2.449
OR5x1_ASAP7_75t_R        logic               23      0      2.683
OR5x1_ASAP7_75t_SL       logic               29      0      3.383
OR5x2_ASAP7_75t_SL       logic               13      0      1.706
SDFHx1_ASAP7_75t_L       logic             6138      0   2237.301
SDFHx1_ASAP7_75t_R       logic            10209      0   3721.181
SDFHx2_ASAP7_75t_L       logic             1005      0    380.975
SDFHx2_ASAP7_75t_R       logic              672      0    254.742
SDFHx3_ASAP7_75t_L       logic               57      0     22.439
SDFHx3_ASAP7_75t_R       logic              150      0     59.049
SDFHx4_ASAP7_75t_L       logic              590      0    266.668
SDFHx4_ASAP7_75t_R       logic               36      0     16.271
TAPCELL_ASAP7_75t_R      tap              10337      0    301.427
TIEHIx1_ASAP7_75t_R      logic               41      0      1.793
TIELOx1_ASAP7_75t_R      logic              419      0     18.327
XNOR2x1_ASAP7_75t_L      logic              268      0     46.889
XNOR2x1_ASAP7_75t_R      logic              523      0     91.504
XNOR2x1_ASAP7_75t_SL     logic              145      0     25.369
XNOR2x2_ASAP7_75t_L      logic              224      0     35.925
XNOR2x2_ASAP7_75t_R      logic              271      0     43.463
XNOR2x2_ASAP7_75t_SL     logic               89      0     14.274
XOR2x1_ASAP7_75t_L       logic              284      0     49.689
XOR2x1_ASAP7_75t_R       logic              602      0    105.326
XOR2x1_ASAP7_75t_SL      logic              162      0     28.344
XOR2x2_ASAP7_75t_L       logic              409      0     65.595
XOR2x2_ASAP7_75t_R       logic              576      0     92.379
XOR2x2_ASAP7_75t_SL      logic              186      0     29.831
fakeram_256x128          macro               12      0  16853.760
fakeram_256x64           macro               16      0  11235.840
=======================  ===========  =========  =====  =========

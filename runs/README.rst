Layout runs
===========

Every run that decided something about the flow has a row here and, where the row names one, a record
of its own. Setup figures are at the slow corner (SS) and hold figures at the fast corner (FF), both with
5% OCV and the 10% derate on the SRAMs. Until global routing, wires are placement estimates. Global-route
rows use the global routes, and routed rows use extracted parasitics. Overflow is in tracks over the
adjusted capacity at global routing, except in runs 14, 15, 17 and 20 to 23, where it counts the tracks
short of the real capacity: those runs ended 3 to 5 tracks over the adjusted capacity on as many gcell
edges, all of which had free tracks. DRC counts the markers that the detailed router leaves. Area is the
design area (standard cells and SRAMs).

The runs used these netlists, as the RTL changed between them:

.. list-table:: Netlists
   :header-rows: 1

   * - Netlist
     - Instances, SRAMs included
     - Registers
     - Area (um2)
   * - 1
     - 81,322
     - 16,129
     - 39,368
   * - 2
     - 82,762
     - 16,133
     - 39,479
   * - 3
     - 83,514
     - 18,743
     - 39,954
   * - 4
     - 84,180 (84,152 standard cells and 28 SRAMs)
     - 18,743
     - 40,017
   * - 4 at eight lanes (L8)
     - 64,444 (64,416 standard cells and 28 SRAMs)
     - 14,800
     - 36,984
   * - 5 (revision field)
     - 85,694 (85,666 standard cells and 28 SRAMs)
     - 18,743
     - 40,118
   * - 5 at eight lanes (L8b)
     - 64,284 (64,256 standard cells and 28 SRAMs)
     - 14,800
     - 36,973
   * - 6 (667 ps, draft cost tree, old blend)
     - 89,192 (89,164 standard cells and 28 SRAMs)
     - 18,767
     - 
   * - 7 (667 ps, release 1.3)
     - 90,523 (90,495 standard cells and 28 SRAMs)
     - 18,767
     - 40,507
   * - 7 at eight lanes and 709 ps (L8c)
     - 68,732 (68,704 standard cells and 28 SRAMs)
     - 
     - 
   * - 8 (667 ps, MISMATCH toggle on the fabric reset, release 1.4)
     - 90,205 (90,177 standard cells and 28 SRAMs)
     - 18,769
     - 40,483
   * - 8 at eight lanes and 709 ps (L8d)
     - 69,091 (69,063 standard cells and 28 SRAMs)
     - 14,826
     - 37,289

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - 1
     - synthesis
     - -245
     - -233.0
     -
     -
     -
     - 39,368
     -
   * - 02
     - 1
     - placement
     - -187.2
     - -36.8
     -
     -
     -
     - 42,138
     - `03 <03_placement_setup_repair.rst>`_
   * - 03
     - 1
     - placement with setup repair
     - 20.5
     - 0
     -
     -
     -
     - 42,179
     - `03 <03_placement_setup_repair.rst>`_
   * - 04
     - 1
     - clock tree
     - -55.7
     - -5.5
     - 1.7
     -
     -
     - 42,789
     - `04 <04_sram_clock_pins.rst>`_
   * - 05
     - 2
     - global route (stopped at fill)
     - 12.3
     - 0
     - 7.3
     - 133
     -
     -
     - `05 <05_global_route_capacity.rst>`_
   * - 06
     - 3
     - detailed route
     - -2.9
     - -0.003
     - 7.9
     - 2
     - 12
     -
     - `06 <06_stacked_sram_pins.rst>`_
   * - 07
     - 3
     - detailed route (stopped at pin access)
     - 2.2
     - 0
     - 8.2
     - 2
     -
     -
     - `06 <06_stacked_sram_pins.rst>`_
   * - 08
     - 3
     - GDS
     - 10.3
     - 0
     - 7.2
     - 0
     - 0
     - 43,868
     - `08 <08_first_gds.rst>`_
   * - 09
     - 3
     - GDS
     - 20.0
     - 0
     - 4.1
     - 1
     - 0
     - 43,921
     - `09 <09_sram_clock_taps.rst>`_
   * - 10
     - 3
     - ECO round on run 08
     - 10.3
     - 0
     - 10.2
     -
     - 0
     -
     - `10 <10_eco_round.rst>`_
   * - 11
     - 3
     - GDS, 4 threads
     - 20.6
     - 0
     - 3.8
     - 0
     - 0
     - 43,921
     - `09 <09_sram_clock_taps.rst>`_
   * - 12
     - 3
     - sign-off of run 08
     - 14.8
     - 0
     - 6.8
     -
     - 0
     - 43,868
     - `12 <12_first_signoff.rst>`_
   * - 13
     - 3
     - GDS
     - 20.6
     - 0
     - 3.8
     - 0
     - 0
     - 43,921
     - `09 <09_sram_clock_taps.rst>`_

   * - 14
     - 4
     - GDS, rebuilt from the committed tree
     - 8.6
     - 0
     - 4.6
     - 0
     - 0
     - 43,909
     - `15 <15_scan_enable_slew.rst>`_
   * - 15
     - 4
     - GDS with the scan_en repair after routing (the layout handed to sign-off)
     - 4.6
     - 0
     - 6.4
     - 0
     - 0
     - 43,910
     - `15 <15_scan_enable_slew.rst>`_, `16 <16_signoff_run15.rst>`_
   * - 16
     - 4
     - sign-off of run 15
     - 8.9
     - 0
     - 6.3
     -
     - 0
     - 43,910
     - `16 <16_signoff_run15.rst>`_
   * - 17
     - 4
     - GDS with the denser lower power grid
     - 12.5
     - 0
     - 4.7
     - 0
     - 0
     - 43,846
     - `17 <17_power_grid.rst>`_
   * - 18
     - 4
     - sign-off of run 17
     - 17.0
     - 0
     - 4.6
     -
     - 0
     - 43,846
     - `18 <18_signoff_run17.rst>`_
   * - 19
     - 4
     - sign-off of run 17, open items removed
     - 17.0
     - 0
     - 4.6
     -
     - 0
     - 43,846
     - `19 <19_signoff_pass.rst>`_
   * - 20
     - 4
     - run 17 rebuilt from a clean clone, and its sign-off
     - 17.0
     - 0
     - 4.6
     - 0
     - 0
     - 43,846
     - `20 <20_clean_rebuild.rst>`_
   * - 21
     - 4
     - SRAM far taps with BUFx8, 6 threads, scratch folder
     - 15.1
     - 0
     - 8.1
     - 0
     - 0
     - 43,970
     - `21 <21_sram_clock_lead.rst>`_
   * - 22
     - 4
     - SRAM far taps with BUFx16f, 6 threads, scratch folder
     - 15.8
     - 0
     - 8.4
     - 0
     - 0
     - 43,936
     - `21 <21_sram_clock_lead.rst>`_
   * - 23
     - 4
     - GDS of run 22's settings from a clean clone (the layout handed off)
     - 15.8
     - 0
     - 8.4
     - 0
     - 0
     - 43,936
     - `21 <21_sram_clock_lead.rst>`_
   * - 24
     - 4
     - sign-off of run 23
     - 21.2
     - 0
     - 8.3
     -
     - 0
     - 43,936
     - `24 <24_signoff_run23.rst>`_
   * - 25
     - 4
     - release run on run 23
     - 21.2
     - 0
     - 8.3
     -
     - 0
     - 43,936
     - `25 <25_release.rst>`_
   * - 26
     - 4
     - run 23 rebuilt from a clean clone, with the scan enable repair on the routed database
     - 15.8
     - 0
     - 8.4
     - 0
     - 0
     - 43,936
     - `26 <26_scan_enable_eco.rst>`_
   * - 27
     - 4
     - sign-off of run 26, ``scan_en`` timed in the shift mode
     - 21.2
     - 0
     - 8.3
     -
     - 0
     - 43,936
     - `27 <27_signoff_run26.rst>`_
   * - 28
     - 4
     - release run on run 26
     - 21.2
     - 0
     - 8.3
     -
     - 0
     - 43,936
     - `27 <27_signoff_run26.rst>`_
   * - 29
     - L8
     - eight-lane derivative, GDS (SLVT 29.1%, over the limit)
     - 24.1
     - 0
     - 5.4
     - 2
     - 0
     -
     - `29 <29_eight_lane_layout.rst>`_
   * - 30
     - L8
     - eight-lane derivative from a clean clone, setup repair on global routes without threshold swaps, scan enable repair
     - 19.0
     - 0
     - 7.9
     - 2
     - 0
     - 39,920
     - `29 <29_eight_lane_layout.rst>`_
   * - 31
     - L8
     - sign-off of run 30
     - 28.8
     - 0
     - 7.1
     -
     - 0
     - 39,920
     - `29 <29_eight_lane_layout.rst>`_
   * - 32
     - L8
     - release run on run 30
     - 28.8
     - 0
     - 7.1
     -
     - 0
     - 39,920
     - `29 <29_eight_lane_layout.rst>`_
   * - 33
     - 4
     - release run on run 26 under the release 1.1 limits
     - 21.2
     - 0
     - 8.3
     -
     - 0
     - 43,936
     - `29 <29_eight_lane_layout.rst>`_
   * - 34
     - 5
     - routed, scan enable repair stopped at -4.1 ps (a flop on the scan_en port net)
     - 16.8
     - 0
     - 6.1
     - 0
     - 0
     - 
     - `34 <34_spare_cells.rst>`_
   * - 35
     - 5
     - second spare grid; setup missed on a reconstruction input path
     - -1.2
     - 0.0
     - 2.3
     - 0
     - 0
     - 
     - `34 <34_spare_cells.rst>`_
   * - 36
     - 5
     - repair on global routes with a 10 ps setup margin
     - 6.7
     - 0
     - -1.6
     - 0
     - 0
     - 
     - `34 <34_spare_cells.rst>`_
   * - 37
     - 5
     - 10 ps hold margin too, then threshold swaps on the routed layout (19 cells)
     - 7.2
     - 0
     - 4.5
     - 0
     - 0
     -
     - `34 <34_spare_cells.rst>`_
   * - 38
     - L8b
     - eight-lane derivative with spares
     - 9.3
     - 0
     - 7.6
     - 0
     - 0
     - 
     - `34 <34_spare_cells.rst>`_
   * - 39
     - 5
     - release 1.1's pins frozen; the 16-lane layout of release 1.2
     - 16.1
     - 0
     - 7.1
     - 0
     - 0
     - 44,003
     - `34 <34_spare_cells.rst>`_
   * - 40
     - L8b
     - release 1.1's pins frozen; the eight-lane layout of release 1.2
     - 17.7
     - 0
     - 7.9
     - 0
     - 0
     - 40,346
     - `34 <34_spare_cells.rst>`_
   * - 41
     - 5
     - whole sign-off run of run 39, SIGNOFF PASS
     - 21.2
     - 0
     - 7.5
     - 
     - 0
     - 43,702
     - `34 <34_spare_cells.rst>`_
   * - 42
     - L8b
     - whole sign-off run of run 40, SIGNOFF PASS
     - 22.2
     - 0
     - 7.8
     - 
     - 0
     - 40,053
     - `34 <34_spare_cells.rst>`_
   * - 43
     - 5
     - revision_1 on run 39: one net moved within its tie pair, whole sign-off run, SIGNOFF PASS
     - 21.2
     - 0
     - 7.5
     - 
     - 0
     - 43,702
     - `43 <43_metal_changes.rst>`_
   * - 44
     - L8b
     - revision_1 on run 40: logic, layout and timing groups (goals short of the bench figures)
     - 22.2
     - 0
     - 7.8
     - 
     - 0
     - 40,053
     - `43 <43_metal_changes.rst>`_
   * - 45
     - 5
     - enable_clear on run 39: six spares, twelve nets, whole sign-off run, SIGNOFF PASS
     - 21.2
     - 0
     - 7.5
     - 
     - 0
     - 43,702
     - `43 <43_metal_changes.rst>`_
   * - 46
     - 5
     - release run on run 39 at commit baf5f8a, SIGNOFF PASS, record 18 of 18
     - 21.2
     - 0
     - 7.5
     - 
     - 0
     - 43,702
     - `34 <34_spare_cells.rst>`_
   * - 47
     - L8b
     - release run on run 40 at commit baf5f8a, SIGNOFF PASS, record 18 of 18
     - 22.2
     - 0
     - 7.8
     - 
     - 0
     - 40,053
     - `34 <34_spare_cells.rst>`_
   * - 48
     - 5
     - release 1.2 layout (run 39) timed at 667 ps, sign-off slack run
     - -20.8
     - 
     - 7.5
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 49
     - 6
     - 667 ps, rank, port and cost tree restructures, routed, 154 threshold swaps; sign-off slack run
     - 9.6
     - 0
     - 
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 50
     - 7
     - run 49 with the carry-save blend, routed; reset port buffer lost
     - 23.8
     - 0
     - 4.1
     - 0
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 51
     - 7
     - run 50 with the reset port buffers held, release 1.3 16-lane layout
     - 31.6
     - 0
     - 5.8
     - 0
     - 0
     - 44,325
     - `48 <48_speed_grade.rst>`_
   * - 52
     - L8c
     - eight lanes at 709 ps before the reset buffer fix, not signed off
     - 26.3
     - 0
     - 7.1
     - 0
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 53
     - L8c
     - eight lanes, release 1.3 derivative layout
     - 31.2
     - 0
     - 7.5
     - 0
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 54
     - 7
     - whole sign-off run of run 51 as illite_gpm_1500 (667 ps), SIGNOFF PASS
     - 31.6
     - 0
     - 5.8
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 55
     - 7
     - whole sign-off run of run 51 as illite_gpm (709 ps), SIGNOFF PASS
     - 73.6
     - 0
     - 5.8
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 56
     - L8c
     - whole sign-off run of run 53, SIGNOFF PASS
     - 31.2
     - 0
     - 7.5
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 57
     - 7
     - release run of run 51 as illite_gpm_1500 at 0dac59f, SIGNOFF PASS, 18 of 18 recorded figures
     - 31.6
     - 0
     - 5.8
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 58
     - 7
     - release run of run 51 as illite_gpm at 0dac59f, SIGNOFF PASS, 18 of 18 recorded figures
     - 73.6
     - 0
     - 5.8
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 59
     - L8c
     - release run of run 53 at 0dac59f, SIGNOFF PASS, 18 of 18 recorded figures
     - 31.2
     - 0
     - 7.5
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 60
     - 7
     - revision_1 on run 51 as illite_gpm, one net, whole sign-off run, SIGNOFF PASS
     - 73.6
     - 0
     - 5.8
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 61
     - 7
     - revision_1 on run 51 as illite_gpm_1500, whole sign-off run, SIGNOFF PASS
     - 31.6
     - 0
     - 5.8
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 62
     - L8c
     - revision_1 on run 53, whole sign-off run, SIGNOFF PASS
     - 31.2
     - 0
     - 7.5
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 63
     - 7
     - enable_clear on run 51 as illite_gpm, twelve nets, whole sign-off run, SIGNOFF PASS
     - 73.6
     - 0
     - 5.8
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 64
     - 7
     - enable_clear on run 51 as illite_gpm_1500, whole sign-off run, SIGNOFF PASS
     - 31.6
     - 0
     - 5.8
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 65
     - L8c
     - enable_clear on run 53, whole sign-off run, SIGNOFF PASS
     - 31.2
     - 0
     - 7.5
     - 
     - 0
     - 
     - `48 <48_speed_grade.rst>`_
   * - 66
     - 7
     - release 1.3.1 run of run 51 as illite_gpm_1500 at 07d4203 from an empty build folder, SIGNOFF PASS, 18 of 18 recorded figures
     - 31.6
     - 0
     - 5.8
     - 
     - 0
     - 
     - `66 <66_release_1_3_1.rst>`_
   * - 67
     - 7
     - release 1.3.1 run of run 51 as illite_gpm at 07d4203 from an empty build folder, SIGNOFF PASS, 18 of 18
     - 73.6
     - 0
     - 5.8
     - 
     - 0
     - 
     - `66 <66_release_1_3_1.rst>`_
   * - 68
     - L8c
     - release 1.3.1 run of run 53 at 07d4203 from an empty build folder, SIGNOFF PASS, 18 of 18
     - 31.2
     - 0
     - 7.5
     - 
     - 0
     - 
     - `66 <66_release_1_3_1.rst>`_
   * - 69
     - 8
     - release 1.4 16-lane layout from an empty build folder, built at 667 ps
     - 26.8
     - 0
     - 5.6
     - 
     - 0
     - 
     - `69 <69_mismatch_toggle.rst>`_
   * - 70
     - L8d
     - release 1.4 derivative layout from an empty build folder
     - 37.1
     - 0
     - 5.0
     - 
     - 0
     - 
     - `69 <69_mismatch_toggle.rst>`_
   * - 71
     - 8
     - whole run of run 69 as illite_gpm_1500, SIGNOFF PASS, recorded
     - 26.8
     - 0
     - 5.6
     - 
     - 0
     - 
     - `69 <69_mismatch_toggle.rst>`_
   * - 72
     - 8
     - whole run of run 69 as illite_gpm, SIGNOFF PASS, recorded
     - 68.8
     - 0
     - 5.6
     - 
     - 0
     - 
     - `69 <69_mismatch_toggle.rst>`_
   * - 73
     - L8d
     - whole run of run 70, SIGNOFF PASS, recorded
     - 37.1
     - 0
     - 5.0
     - 
     - 0
     - 
     - `69 <69_mismatch_toggle.rst>`_
   * - 74
     - 8
     - release 1.4 run of run 69 as illite_gpm_1500 at e874e83 from an empty build folder, SIGNOFF PASS, 18 of 18 recorded figures
     - 26.8
     - 0
     - 5.6
     - 
     - 0
     - 
     - `69 <69_mismatch_toggle.rst>`_
   * - 75
     - 8
     - release 1.4 run of run 69 as illite_gpm at e874e83 from an empty build folder, SIGNOFF PASS, 18 of 18
     - 68.8
     - 0
     - 5.6
     - 
     - 0
     - 
     - `69 <69_mismatch_toggle.rst>`_
   * - 76
     - L8d
     - release 1.4 run of run 70 at e874e83 from an empty build folder, SIGNOFF PASS, 18 of 18
     - 37.1
     - 0
     - 5.0
     - 
     - 0
     - 
     - `69 <69_mismatch_toggle.rst>`_

Run 01 is timed with ideal clocks and fan-out wire loads, so its slack is an estimate of the synthesis
tool alone. Runs 06 and 07 stopped before extraction, and their slack is read at global routing.

RTL freeze
----------

The RTL is frozen from netlist 4 on. The outline that 62% starting utilization gave is a die of
368.064 x 190.080 um (69,962 um2) and a core of 363.744 x 185.760 um (67,569 um2) with netlist 3; netlist 4
gives a die of 368.496 x 190.080 um (70,044 um2) and a core of 364.176 x 185.760 um (67,649 um2),
which runs 14 to 17 use. From here on an
RTL change needs a reason from a report, a review or a failing test, named in its commit.

Release 1.1 changed the RTL once, to let the design description set the lane count by the define
``GPM_LANES``, because the bench instantiates the block without parameter overrides. Without the
define the 16-lane netlist is byte-identical to netlist 4, and netlist L8 is netlist 4's source
elaborated with eight lanes.

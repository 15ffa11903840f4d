====
Runs
====

Every layout run that decided something, newest last. Slacks are in ps at the slow corner for
setup and at the fast corner for hold. "Flow" figures come from the layout flow's own reports,
"sign-off" figures from the sign-off command on the same layout. Area is the standard-cell area
without fillers and taps. Figures that time paths through the register files rest on their
typical-only timing view, so those paths are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (flow / sign-off)
     - TNS
     - Hold at FF (flow / sign-off)
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - 1
     - placement, trial outline 244.08 x 61.02 um
     - +88.9 / not run
     - 0
     - -8.6 (ideal clocks, before repair)
     - 0 (trial global route)
     - not routed
     - 27,178, utilization 41.8%
     - `01_trial_placement.rst`
   * - 2
     - GDS, 53% outline
     - +97.0 / +108.4
     - 0
     - +17.1 / +15.9
     - 0
     - 0
     - 36,336
     - `02_first_route.rst`
   * - 3
     - GDS, buffers on every port
     - +92.3 / +115.7
     - 0
     - +16.8 / +16.3
     - 0
     - 0
     - 37,590
     - `02_first_route.rst`
   * - 4
     - GDS, parasitic estimates from the extraction rules
     - +171.6 / +183.1
     - 0
     - +18.0 / +17.1
     - 0
     - 0
     - 35,941, 5,199.4 um2
     - `03_estimates_and_hold.rst`
   * - 5
     - GDS and whole sign-off, current RTL, 10 ps hold margin
     - +54.5 / +79.3
     - 0
     - +8.7 / +8.7
     - 3 tracks after repair, none left in detailed routing
     - 0
     - 32,078, 4,903.9 um2
     - `04_first_signoff.rst`, `05_own_checks.rst`
   * - 5, rebuilt
     - ``make signoff`` from clean checkouts of 877e5a1 and bca0ae8
     - +54.5 / +79.3
     - 0
     - +8.7 / +8.7
     - as run 5
     - 0
     - 32,078, 4,903.9 um2
     - `06_clean_signoff.rst`
   * - 5, rebuilt
     - ``make signoff`` from a clean checkout of eb662c3, after the second plan review
     - +54.5 / +79.3
     - 0
     - +8.7 / +8.7
     - as run 5
     - 0
     - 32,078, 4,903.9 um2
     - `07_review_signoff.rst`

   * - 6
     - GDS, five lanes on the 239.76 x 59.94 um outline
     - +146.5 / not read
     - 0
     - +7.9 / not read
     - 0
     - 0
     - 39,844, 6,013.8 um2, 5,751 hold buffers; lanes left their columns
     - `08_five_lanes.rst`
   * - 7
     - stopped in global placement: lane regions did not fit
     - not reached
     -
     -
     -
     -
     -
     - `08_five_lanes.rst`
   * - 8
     - placement, lane datapath anchors
     - +88.4 (placed, ideal clocks)
     - 0
     - not repaired
     - not routed
     - not routed
     - 33,931, 5,474.0 um2; one flop of lane 2 1.24 um out
     - `08_five_lanes.rst`
   * - 9
     - GDS, anchors 1 um inside the lanes, M8 rows by query, scan order along the clock tree
     - +164.5 / +181.8
     - 0
     - +10.1 / +9.7
     - 0
     - 0
     - 36,093, 5,717.2 um2, 1,883 hold buffers
     - `08_five_lanes.rst`, `09_scan_order.rst`
   * - 9, whole sign-off
     - SIGNOFF PASS in the project's checkout, on a saved copy of run 9
     - +164.5 / +181.8
     - 0
     - +10.1 / +9.7
     - 0
     - 0
     - 36,093, 5,717.2 um2
     - `10_five_lane_signoff.rst`
   * - 9, rebuilt
     - ``make signoff`` from a clean clone of fbcc5c2: SIGNOFF PASS, own checks pass
     - +164.5 / +181.8
     - 0
     - +10.1 / +9.7
     - 0
     - 0
     - 36,093, 5,717.2 um2
     - `10_five_lane_signoff.rst`
   * - 9, release
     - ``make signoff`` and ``--release`` on a clean clone of 15cd12d: SIGNOFF PASS both, own checks pass
     - +164.5 / +181.8
     - 0
     - +10.1 / +9.7
     - 0
     - 0
     - 36,093, 5,717.2 um2
     - `11_release.rst`
   * - 9, 3780f09
     - ``make signoff`` and ``--release`` on a clean clone of release 1.0 (3780f09): SIGNOFF PASS both, eight own checks pass
     - +164.5 / +181.8
     - 0
     - +10.1 / +9.7
     - 0
     - 0
     - 36,093, 5,717.2 um2
     - `11_release.rst`
   * - 10, ECO 1
     - GDS by ECO 1 on run 9's final database; ``make signoff`` on a clean clone of 9dec24f: SIGNOFF PASS on both layouts
     - +164.5 / +181.8
     - 0
     - +10.1 / +9.7
     - 0
     - 0
     - 36,142, 5,725.2 um2
     - `12_eco1.rst`
   * - 11, grade
     - GDS and whole sign-off of the 1,000 MHz grade with the release's pin placer and grid: pins, drop and one bench run fail
     - +33.4 / +54.1
     - 0
     - +10.5 / +10.0
     - not read
     - 0
     - 36,976, 5,820.4 um2
     - `13_grade_1000.rst`
   * - 12, grade
     - GDS with release 1.1's pins and two-cut macro stacks; ``make signoff`` on a clean clone of fd14a66: SIGNOFF PASS on the three layouts
     - +80.1 / +90.5
     - 0
     - +10.6 / +10.0
     - 2 tracks at global route, none left in detailed routing
     - 0
     - 36,679, 5,767.3 um2
     - `13_grade_1000.rst`
   * - 13, compact
     - GDS of the compact derivative's first floorplan (3,747 sites, M9 straps in pairs 2.7 um apart): the floorplan check fails on utilization (62.95%) and on VDD straps up to 102.5 um apart
     - +132.2 at global route / not run
     - 0
     - +10.4 / not run
     - none after repair
     - 0
     - 36,572, 5,797.2 um2
     - `14_compact.rst`
   * - 14, compact
     - GDS at 3,743 sites with alternating M9 straps; whole sign-off: 30 passed, faults and record fail; the placed-design check finds 874 spare supply pins on no net
     - +83.3 / +104.8
     - 0
     - +10.7 / +10.3
     - 502 tracks at the first global routes, none after repair
     - 0
     - 36,376, 5,780.5 um2
     - `14_compact.rst`
   * - 15, compact
     - GDS with the spares' supply connected; ``signoff run signoff/dmu_compact.toml --record``: SIGNOFF PASS; ``make signoff`` on a clean clone of 54e388a: SIGNOFF PASS on the four layouts
     - +120.7 / +126.1
     - 0
     - +10.7 / +10.3
     - 501 tracks at the first global routes, none after repair
     - 0
     - 36,370, 5,777.6 um2
     - `14_compact.rst`
   * - 16, ECO 2
     - ECO 2 on the derivative's routed database: 7 spares, 17 nets routed on M2 to M4 with every other net held, spliced into the DEF; the LEF lists the supply pins in another place
     - +120.7 / not run
     - 0
     - +10.7 / not run
     - none
     - 0 (router)
     - 36,370, 5,777.6 um2, no cell changed
     - `15_eco2.rst`
   * - 17, ECO 2
     - the same routes with the held nets' wires set aside and put back in the database; ``signoff run signoff/dmu_compact_eco2.toml --record``: SIGNOFF PASS; ``make signoff`` on a clean clone of c22b10c: SIGNOFF PASS on the five layouts
     - +120.7 / +126.1
     - 0
     - +10.7 / +10.3
     - none
     - 0
     - 36,370, 5,777.6 um2, no cell changed
     - `15_eco2.rst`
   * - 18, low power
     - GDS; the release's branch walk for the gated pins, gates where placement put them
     - +100.8 / not run
     - 0
     - +10.4 / not run
     - not kept
     - not run
     - 38,693, 3,888 hold buffers
     - `16_low_power.rst`
   * - 19, low power
     - GDS; gates beside their pins' buffers, taps searched within 30 µm for the slow corner; ``signoff run signoff/dmu_low_power.toml``: 30 passed, ``rebuilt`` and ``record`` failed
     - +153.6 / +177.8
     - 0
     - +10.0 / +9.6
     - not kept
     - 0
     - 38,001, 5,909.8 um2, 3,219 hold buffers, 782 at the macro inputs
     - `16_low_power.rst`
   * - 20, low power
     - GDS; taps within 60 µm and within 100 µm, one pass
     - +135.1 and +159.3 / not run
     - 0
     - +10.1 and +10.1 / not run
     - not kept
     - not run
     - 37,387 and 37,715; 500 and 444 hold buffers at the macro inputs
     - `16_low_power.rst`
   * - 21, low power
     - GDS; two passes within 100 µm, for the worse corner and for the fast corner
     - +147.5 and +150.0 / not run
     - 0
     - +10.2 and +10.0 / not run
     - not kept
     - not run
     - 37,619 and 36,908; 364 and 236 hold buffers at the macro inputs
     - `16_low_power.rst`
   * - 22, low power
     - GDS; two passes within 60 µm for the fast corner; ``signoff run signoff/dmu_low_power.toml --record``: SIGNOFF PASS; ``make signoff`` on a clean clone of 94400a2: SIGNOFF PASS on the six layouts
     - +151.8 / +164.5
     - 0
     - +10.4 / +9.9
     - 603 tracks at the first global routes, none after repair
     - 0
     - 36,804, 5,811.2 um2, 2,000 hold buffers, 255 at the macro inputs
     - `16_low_power.rst`
   * - 23
     - final, memory test derivative, taps aimed at the register mean
     - +126.6 / not run
     - 0
     - +9.4 / not run
     - none, tightest 105%
     - 0
     - 38,204, 6,018.9 um2, 2,566 hold buffers, 470 at the macro inputs
     - `17_memory_test.rst`
   * - 24
     - final, memory test derivative, taps aimed at the launching registers
     - +142.4 / +152.6
     - 0
     - +9.6 / +6.8
     - none, tightest 105%
     - 0
     - 37,241, 5,946.2 um2, 1,632 hold buffers, 142 at the macro inputs
     - `17_memory_test.rst`

Runs 1 to 5 are the four-lane design, kept as history. Sign-off figures that the
command records itself are in ``runs/signoff.csv``.

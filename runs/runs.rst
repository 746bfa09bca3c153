Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial synthesis, depths 2, 4, 8 (trial-synthesis.rst)
     - c0ffb44
     - synthesis
     -
     -
     -
     -
     -
     - 9,473 to 10,875
   * - first placement, depth 4 (placement-trial.rst)
     - c0ffb44
     - placement repair
     - +12.0
     - 0
     - not run
     - not run
     - not run
     - 10,949
   * - placement, depth 8 (placement-depth8.rst)
     - 3a05191
     - placement repair
     - +23.3
     - 0
     - not run
     - not run
     - not run
     - 11,977
   * - first whole sign-off (signoff-first.rst)
     - 753afc3
     - GDS, sign-off
     - +19.6
     - 0
     - -0.18
     - 0
     - 0
     - 8,234 cells, 57% utilization
   * - hold ECO at an 8 ps margin, routed block (signoff-pass.rst)
     - 8e42e20 with ECO_HOLD_MARGIN = 8
     - ECO, final
     - -0.24
     - -0.24
     - +7.52
     - 0
     - 8 router shorts
     - 57% utilization
   * - full sign-off pass (signoff-pass.rst)
     - 757f22d
     - GDS, ECO, sign-off
     - +0.65
     - 0
     - +1.70
     - 0
     - 0
     - 8,207 um2 of cells, 57.3% utilization
   * - sign-off with the new power grid (signoff-grid.rst)
     - b33fac0
     - GDS, ECO, sign-off PASS
     - +27.4
     - 0
     - +2.52
     - 0
     - 0
     - 8,218 um2 of cells, 57% utilization
   * - admission at 32, first run (admission-32.rst)
     - da2015a
     - GDS, sign-off (electrical failed)
     - +17.2
     - 0
     - +5.06
     - 0
     - 0
     - 8,406 um2 of cells, 57.8% utilization
   * - admission at 32, slew hook before routing (admission-32.rst)
     - 28d0f9f
     - GDS, SIGNOFF PASS
     - +20.6
     - 0
     - +3.50
     - 0
     - 0
     - 8,408 um2 of cells, 57.8% utilization
   * - release 1.0, clean checkout, ``make signoff`` and ``--release`` (release-1.0.rst)
     - 69d9b75
     - GDS, SIGNOFF PASS twice, hand-off set
     - +20.6
     - 0
     - +3.50
     - 0
     - 0
     - 8,408 um2 of cells, 57.8% utilization
   * - hold ECO in rounds at a 10 ps margin (hold-eco.rst)
     - 31a0722
     - ECO, final, SIGNOFF PASS, own scripts
     - +20.7
     - 0
     - +8.20 (FF +9.77)
     - 0
     - 0
     - 8,410 um2 of cells, 57.8% utilization
   * - tree stage alone on release 1.0's placement, four trials of the hold
       cell recovery, 3,105 hold cells in the last (hold-recovery.rst)
     - 711d3ed
     - tree stage
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - hold cell recovery, clean checkout, ``make signoff`` (hold-recovery.rst)
     - 711d3ed
     - ECO round 1, stopped on DRT-1231 at a pin that no new cell explains
     - not run
     - not run
     - not run
     - 0
     - not run
     - not run
   * - hold cell recovery, the same build continued at 35170cc
       (hold-recovery.rst)
     - 35170cc
     - GDS, sign-off failed equivalence (32 registers), 3,279 hold cells
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - hold cell recovery, clean checkout, ``make signoff`` (hold-recovery.rst)
     - 95f888c
     - GDS, sign-off failed only the record (figures not yet recorded),
       own AXI insertion target missed at SS, 3,264 hold cells
     - +13.25
     - 0
     - +9.06 (FF)
     - 0
     - 0
     - 7,995 um2 of cells, 56.0% utilization
   * - the same block's global-route database routed without the clock
       rule, at 6 threads (hold-recovery.rst)
     - 95f888c
     - detailed route
     - not run
     - not run
     - not run
     - 0
     - 0 router violations
     - not run
   * - release 1.1, clean checkout, ``make signoff`` and ``--release`` (release-1.1.rst)
     - 86ef720
     - GDS, SIGNOFF PASS in both, own scripts pass, 3,329 hold cells
     - +24.1
     - 0
     - +9.01 (FF)
     - 0
     - 0
     - 8,004 um2 of cells, 56.0% utilization
   * - register-to-register hold cells, tree stage again on the release
       1.0 and 1.1 placements (r2r-hold.rst)
     - 86ef720
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - release 1.2 candidate, clean checkout, ``make signoff``; stopped in
       detailed routing when the machine was restarted (release-1.2.rst)
     - a7a7d81
     - detailed route
     - +15.03 (after the tree)
     - not read
     - +6.79 (after the tree)
     - 0
     - not run
     - not read
   * - release 1.2 candidate, clean checkout, ``make signoff`` and
       ``--release`` on a new machine (release-1.2.rst)
     - a7a7d81
     - GDS, SIGNOFF PASS in both; ``make signoff`` status 2 from the
       targets bad-input case
     - +41.4
     - 0
     - +9.00 (FF)
     - 0
     - 0
     - 8,076 um2 of cells, 56.4% utilization
   * - release 1.2, clean checkout, ``make signoff`` and ``--release`` (release-1.2.rst)
     - c7a43fb
     - GDS, SIGNOFF PASS in both, ``make signoff`` status 0, own scripts
       pass, 2,869 hold cells, 70 spare groups
     - +41.4
     - 0
     - +9.00 (FF)
     - 0
     - 0
     - 8,076 um2 of cells, 56.4% utilization
   * - bench of the reset repair on the RTL of release 1.2, ``--only bench``
       (release-1.3.rst)
     - da2015a RTL, 55876ea bench
     - bench: ``resets_core`` and ``resets_axi`` fail, as they must
     -
     -
     -
     -
     -
     -
   * - release 1.3, clean checkout, ``make signoff`` and ``--release`` (release-1.3.rst)
     - 55876ea
     - GDS, SIGNOFF PASS in both, ``make signoff`` status 0, own scripts
       pass, 3,076 hold cells, 71 spare groups
     - +26.2
     - 0
     - +9.07 (FF)
     - 0
     - 0
     - 8,117 um2 of cells, 56.4% utilization

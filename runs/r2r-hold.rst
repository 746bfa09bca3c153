Register-to-register hold cells in release 1.1
==============================================

Release 1.1 of Jambi-RSEQ holds 808 register-to-register hold cells, where
release 1.0 held 683 (693 after the tree, 105 at global routing and 10 in
the ECO, against 630, 53 and 0). We measured the cause on the release 1.1
build and on tree stages that we ran again from the release placements.
Every figure is at the fast corner.

What was run
------------

The tree stage (``do-4_1_cts``) was run again in a scratch folder from a
clean export of each release's flow, at one or two threads. Each run's
``4_cts.odb`` was then read by a measurement script, which reuses the
procedures of ``hold_measure.tcl``. It dumps the hold cells with their
loads, the clock arrival at every register on placement estimates, and
every endpoint's hold slack before repair, taken with the hold cells
removed as ``make flow-hold-measure`` does it. Cells are classed by the
same rule as ``hold_measure.py``.

.. list-table:: Tree-stage runs
   :header-rows: 1

   * - run
     - placement
     - tree stage
   * - 1.0 again
     - floorplan and placement with ``SETUP_SLACK_MARGIN`` 10
     - flow of 69d9b75
   * - 1.1 flow on 1.0 placement
     - the same
     - flow of 86ef720
   * - release 1.1 build
     - floorplan and placement with ``SETUP_SLACK_MARGIN`` 15
     - flow of 86ef720
   * - 1.1 without scan order
     - the same
     - flow of 86ef720 without ``scan_reorder.tcl``

The first run gave the release 1.0 database back exactly, with 7,396 cells
after the tree (4,355, 1,252, 1,038, 630 and 121 by class) and the
register-to-register slack of the run record "Hold cell recovery". The
second run also read 6,380 and 2,383 hops across leaves, as recorded for
the build of 95f888c. A run of the release 1.1 tree stage with a setup
margin of 10 ps gave the same database as the release build, hold cell for
hold cell.

Cause
-----

The release 1.1 block has another placement and so another clock tree. The
floorplan step of the platform flow runs a setup repair with
``SETUP_SLACK_MARGIN``. When 9bacef1 raised it from 10 to 15 ps, that
repair resized 35 cells where it had resized 34, and global placement
started from another netlist. The clock tree built on that placement has
many more register pairs whose capture clock comes late. The data paths
did not get shorter.

.. list-table:: Register-to-register endpoints on the tree stage (placement estimates)
   :header-rows: 1

   * - figure
     - 1.0 again
     - 1.1 flow on 1.0 placement
     - release 1.1
   * - hold cells classed register to register after the tree
     - 630
     - 546
     - 693
   * - endpoints under 0, 11, 15 ps before repair
     - 115; 581; 902
     - 112; 558; 871
     - 179; 710; 1,186
   * - pairs with capture clock later by more than 10, 15, 20 ps
     - 830; 192; 96
     - 833; 193; 96
     - 1,073; 563; 108
   * - pairs with more than 30, 40 ps of skew in the hold check
     - 621; 122
     - 627; 123
     - 960; 423
   * - median data delay from launch clock pin; pairs under 40 ps
     - 46.5; 983
     - 47.0; 968
     - 47.7; 937

On the same placement, the 1.1 flow changed the register-to-register slack
by less than 0.5 ps on average. Every endpoint under 11 ps joins flops of
different leaf buffers, most of them under different clock gates, with a
median nominal skew of 13 to 14 ps. Only 169 of the 710 such endpoints of
release 1.1 also fall under 11 ps on the release 1.0 tree.

The other changes were each ruled out or found to be small:

- The setup margin at the tree stage changes nothing. The run at 10 ps
  gave the same 3,065 cells and the same slack at all endpoints but one.
- The clock rule does not act until global routing. There the
  global-route estimate put the capture clock of the 124 endpoints first
  mended at that stage 2.4 ps later on average. Extraction put the
  registers 10.6 ps earlier than the placement estimates on average, and
  changed the skew of a register pair by -2.7 to +3.4 ps (5th to 95th
  percentile). The 10 endpoints that the ECO mended had
  0.5 to 7.3 ps more skew after extraction than on the global-route
  estimate. The register-to-register slack on placement estimates was
  within -3.8 and +3.4 ps of extraction (5th and 95th percentiles), about
  as close as in release 1.0. The build of 95f888c had the clock rule and release
  1.0's tree, and it counted 601 register-to-register cells in all.
- The scan order does not shorten these paths (0.4 ps more slack with it).
  It moves cells between classes, though. Without it, the release 1.1
  tree stage counts 498 register-to-register cells instead of 693,
  because a cell on a flop's output net then often also mends a worse
  cross-leaf scan hop and is counted under that hop. The cells that mend
  a register-to-register endpoint are about as many either way (817
  without the new order, 787 with it).
- A lower hold margin lowered the count (630 to 546 on one placement).

Decision
--------

The smallest change in the flow that undoes the cause is to keep the
floorplan step's setup repair at 10 ps while the repairs after the tree and
at global routing keep 15 ps. That would give back release 1.0's placement
and tree, on which the 1.1 tree stage put 546 register-to-register cells
and the 95f888c build 601 in all. We did not make it, because it restores
one placement and does nothing about the tree. Release 1.2 adds spare cells
after global placement, so its placement and tree differ from both
releases anyway, and any netlist or floorplan change moves this count by
about 150 cells, judging by the two trees measured here. The lasting fix is
a tree with less skew between clock gate subtrees, and no tree setting for
that has been tried. Release 1.2's count is given in its run record.

What was not checked
--------------------

The change was not built past the tree stage. Setup at SS with a 15 ps
repair on release 1.0's placement has not been run, and the build of
95f888c, which repaired to 10 ps, read +13.25 ps there. The AXI tree
balance was checked only on the estimate. The tree stage read 2.0 ps
behind the core tree once the clock rule's offset is counted. No global
routing without the clock rule was run on the release 1.1 tree, so the
rule's share at global routing is inferred from the 95f888c figures only.
Tree settings that limit the skew between clock gate subtrees were not
tried. The measurement scripts were run from a scratch folder and are not
in the repository.

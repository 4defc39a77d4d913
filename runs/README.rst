Runs
====

Every run that reached a stage worth recording is listed here, newest last.
Slack, TNS and hold are in ps at the SS corner with 5% OCV and the required
uncertainty, from estimated parasitics, or from extracted ones where a run
was routed in detail. Hold at FF is given where it was measured. Clocks are
ideal up to placement and built from run 008 on.
The SRAM has a typical view only, and every column figure rests on the
tile's placed abstract and views. Overflow is the placer's final density
overflow, or the global route's overflow in tracks where a run reached it.
The DRC count is the router's own until the kit's deck is run. Each record
names the commit that its figures come from.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `001 <001-tile-threshold-mix.rst>`_ RVT mix
     - tile
     - global placement
     - +37.5
     - 0
     - +6.3
     - 0.10
     - not routed
     - die 92.7 x 102.0 um, cells and macros 5,122 um2
   * - `001 <001-tile-threshold-mix.rst>`_ LVT default
     - tile
     - global placement
     - +162.7
     - 0
     - +5.1
     - 0.10
     - not routed
     - die 92.7 x 102.0 um
   * - `002 <002-load-fifo-depth.rst>`_
     - tile
     - synthesis at four depths
     - see record
     -
     -
     -
     -
     -
   * - 003 port buffers, pin-side halo
     - tile
     - global placement
     - +260.2
     - 0
     - +1.2
     - 0.10
     - not routed
     - die 92.7 x 102.0 um, 13,023 cells of 2,322 um2
   * - `004 <004-column-crossbar-region.rst>`_ first
     - column
     - global placement
     - -1168.6
     - -19,592
     - +15.1
     - 0.10
     - not routed
     - die 108.3 x 907.8 um
   * - `004 <004-column-crossbar-region.rst>`_ crossbar region
     - column
     - global placement (check failed)
     - -1182.7
     - -2,100
     - +25.8
     - 0.10
     - not routed
     - die 108.3 x 907.8 um, 22,893 cells of 3,281 um2

   * - `005 <005-tile-depth-12.rst>`_ depth 12, setup repair
     - tile
     - global placement
     - +212.4
     - 0
     - +1.3
     - 0.10
     - not routed
     - die 96.8 x 103.7 um, 14,755 cells of 2,671 um2
   * - `006 <006-tile-views-reset-pins.rst>`_ views, reset pins
     - column
     - global placement (check failed)
     - -160.4
     - -653.5
     - +26.8
     - 0.10
     - not routed
     - die 112.3 x 921.6 um, 22,823 cells of 3,260 um2
   * - `007 <007-column-setup-repair.rst>`_ no setup repair
     - column
     - global placement
     - -216.0
     - -3,155.5
     - +25.9
     - 0.10
     - not routed
     - die 112.3 x 921.6 um, 25,681 cells of 3,435 um2
   * - `007 <007-column-setup-repair.rst>`_ setup repair
     - column
     - global placement
     - +102.4
     - 0
     - +25.6
     - 0.10
     - not routed
     - die 112.3 x 921.6 um, 23,077 cells of 3,422 um2
   * - `008 <008-tile-clock-tree.rst>`_ clock tree, SS and FF hold
     - tile
     - global route
     - +189.7
     - 0
     - +9.0 (SS), +2.0 (FF, placed)
     - 0 tracks
     - not routed in detail
     - die 96.8 x 103.7 um, 16,619 cells of 2,880 um2 (59.5%)
   * - `008 <008-tile-clock-tree.rst>`_ detailed route
     - tile
     - detailed route, extracted
     - +191.9
     - 0
     - +6.5 (SS), -1.6 (FF)
     - 0 tracks
     - 0 by the router, deck not run
     - as above
   * - `008 <008-tile-clock-tree.rst>`_ repair on the global route
     - tile
     - detailed route, extracted
     - +222.7
     - 0
     - +17.1 (SS), +2.6 (FF)
     - 0 tracks
     - 0 by the router, deck not run
     - die 96.8 x 103.7 um, 17,030 cells of 2,920 um2 (59.9%)
   * - `009 <009-tile-signoff.rst>`_ fill, GDS, sign-off
     - tile
     - GDS, sign-off run (crossings open)
     - +234.2
     - 0
     - +13.2 (SS), +0.6 (FF)
     - 0 tracks
     - 0 beyond the stock blocks' by the deck
     - die 96.8 x 103.7 um, 17,162 cells of 2,890 um2 (59.9%)
   * - `010 <010-column-clock-tree.rst>`_ clock trees
     - column
     - clock tree
     - +98.6
     - 0
     - +7.0 (SS and FF)
     -
     - not routed
     - die 112.3 x 921.6 um
   * - `010 <010-column-clock-tree.rst>`_ global route
     - column
     - global route
     - -267.3
     - -17,315.3
     - -64.9
     - 20,672 tracks
     - not routed in detail
     - as above
   * - `011 <011-tile-signoff-pass.rst>`_ reset bypass, sign-off
     - tile
     - GDS, SIGNOFF PASS
     - +222.1
     - 0
     - +17.8 (SS), +5.4 (FF)
     - 0 tracks
     - 0 beyond the stock blocks' by the deck
     - die 96.2 x 103.7 um, 17,268 cells of 2,880 um2 (60.2%)
   * - 011 column without reset exceptions
     - column
     - global placement
     - +74.9
     - 0
     - +26.1
     - 0.10
     - not routed
     - die 112.3 x 921.6 um

   * - `012 <012-column-spine.rst>`_ spine 11.52 um
     - column
     - global route, no trees
     - -22.9
     -
     -
     - 21,991 tracks
     - not routed
     - die 112.3 x 921.6 um
   * - `012 <012-column-spine.rst>`_ spine 17.28 um
     - column
     - detailed route, stopped
     - -271.6 (before repair)
     -
     - -63.7 (before repair)
     - 2 tracks
     - 10,315 by the router after six iterations
     - die 117.5 x 921.6 um
   * - `012 <012-column-spine.rst>`_ spine 23.04 um
     - column
     - global route, no trees
     - +205.4
     - 0
     - +27.4
     - 0 tracks
     - not routed
     - die 123.3 x 921.6 um
   * - `013 <013-column-signoff.rst>`_ first pass
     - column
     - GDS, sign-off run without bench, mutants and DRC
     - +140.4
     - 0
     - +7.8
     - 1 track
     - 0 by the router
     - die 123.3 x 921.6 um, IR 1.46%
   * - `013 <013-column-signoff.rst>`_ straps, trunk, crossings
     - column
     - GDS, SIGNOFF PASS
     - +155.9
     - 0
     - +23.9 (SS), +7.0 (FF)
     - 0 tracks
     - 0 beyond the stock blocks' by the deck
     - die 123.3 x 921.6 um, 3,325 um2 of cells besides macros, IR 0.93%
   * - 013 tile rebuilt under the new settings
     - tile
     - GDS, SIGNOFF PASS
     - +222.1
     - 0
     - +17.8 (SS), +5.4 (FF)
     - 0 tracks
     - 0 beyond the stock blocks' by the deck
     - byte-identical to run 011
   * - `015 <015-tile-hold.rst>`_ leaf stitch, no padding on the global route
     - tile
     - GDS, sign-off with record failing only
     - +235.8
     - 0
     - +17.0 (SS), +4.6 (FF)
     - 0 tracks
     - 0 beyond the stock blocks' by the deck
     - 15,105 cells, 147 hold buffers, utilization 58.4%
   * - `016 <016-column-spine-12um.rst>`_ A0, spine 11.52 um
     - column
     - global route, no trees
     - -146.0
     - -5,210
     - +28.4
     - 22,026 edges
     - not routed
     - die 111.7 x 921.6 um
   * - `016 <016-column-spine-12um.rst>`_ A1, crossbar in channels
     - column
     - global route, no trees
     - -218.0
     - -12,352
     - +30.1
     - 52,813 edges
     - not routed
     - die 111.7 x 921.6 um
   * - `016 <016-column-spine-12um.rst>`_ A2, lane repeaters
     - column
     - global route, no trees
     - -304.6
     - -15,832
     - +32.3
     - 53,339 edges
     - not routed
     - die 111.7 x 921.6 um
   * - `016 <016-column-spine-12um.rst>`_ A3, crossbar split by tile
     - column
     - global route, no trees
     - -735.3
     - -142,767
     - +26.7
     - 122,382 edges
     - not routed
     - die 111.7 x 921.6 um
   * - `016 <016-column-spine-12um.rst>`_ B3, west band 36 um
     - column
     - detailed route
     - +35.0 (B3b)
     - 0
     - +7.0
     - 0 edges
     - 76,040 rising to 210,546; 644 with the 15% cut (B3b)
     - die 111.7 x 921.6 um
   * - `016 <016-column-spine-12um.rst>`_ band along the whole west edge
     - column
     - GDS
     - +78.3
     - 0
     - +7.5
     - 0 edges
     - 0 by the router
     - die 111.7 x 921.6 um, 102,983 um2
   * - `017 <017-budget-revision-2.rst>`_ flat timing, both revisions
     - both
     - flat timing on the run 016 layouts
     - +96.0
     - 0
     - +6.0 (FF)
     -
     -
     - revision 1: 29 of 78 func rows over; revision 2: none

   * - `018 <018-signoff-12um.rst>`_ tile, revision 2, band, leaf stitch
     - tile
     - GDS, SIGNOFF PASS
     - +194.4
     - 0
     - +19.3 (SS), +4.8 (FF)
     - 0 tracks
     - 0 beyond the stock blocks' by the deck
     - 14,999 cells, utilization 58.4%, IR 0.38%
   * - `018 <018-signoff-12um.rst>`_ column, 11.52 um spine
     - column
     - GDS, SIGNOFF PASS
     - +88.4
     - 0
     - +19.9 (SS), +0.9 (FF)
     - 0 edges
     - 0 beyond the stock blocks' by the deck
     - die 111.7 x 921.6 um, 102,983 um2, IR 0.92%
   * - `018 <018-signoff-12um.rst>`_ flat timing
     - both
     - flat timing on the final layouts
     - +37.6
     - 0
     - +4.4 (FF)
     -
     -
     - revision 2: 14 of 78 func rows over, all with positive slack

   * - `019 <019-budget-rev2-second.rst>`_ revision 2 derived again (019a)
     - both
     - flat timing on a full build of both levels
     - +73.7
     - 0
     - +6.3 (FF)
     -
     -
     - revision 2: 5 rows in each mode under their input minima by 0.8 to 7.7 ps
   * - `019 <019-budget-rev2-second.rst>`_ tile, revision 2 that only widens
     - tile
     - GDS, sign-off passed but for its record
     - +53.1
     - 0
     - +12.3 (SS), +3.7 (FF)
     - 0 tracks
     - 0 beyond the stock blocks' by the deck
     - 15,246 cells, 397 hold buffers, utilization 58.5%, IR 0.22%
   * - `019 <019-budget-rev2-second.rst>`_ column with the ECO stage (019d)
     - column
     - GDS, sign-off
     - see record
     - 0
     - see record
     - 0 edges
     - 0 by the router
     - die 111.7 x 921.6 um, 8 slew pins repaired on the routed wires
   * - `019 <019-budget-rev2-second.rst>`_ flat timing (019d)
     - both
     - flat timing on the final layouts
     - +49.3
     - 0
     - +5.4 (FF)
     -
     -
     - revision 2: 0 of 78 rows over in func and in shift
   * - `020 <020-release.rst>`_ tile routed from M2
     - tile
     - GDS, SIGNOFF PASS
     - +50.0
     - 0
     - +13.6 (SS), +4.9 (FF)
     - 0 tracks
     - 0 beyond the stock blocks' by the deck
     - 15,242 cells, utilization 58.5%, IR 0.22%
   * - `020 <020-release.rst>`_ column
     - column
     - GDS, SIGNOFF PASS
     - +80.1
     - 0
     - +18.3 (SS), +5.3 (FF)
     - 0 edges
     - 0 beyond the stock blocks' by the deck
     - die 111.7 x 921.6 um, 102,983 um2, IR 0.92%
   * - `020 <020-release.rst>`_ flat timing
     - both
     - flat timing on the final layouts
     - +29.2
     - 0
     - +5.6 (FF)
     -
     -
     - revision 2: 0 of 78 rows over in func and in shift
   * - `020 <020-release.rst>`_ release run, commit 66a872d
     - both
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS at both levels
     - +50.0 tile, +80.1 column
     - 0
     - +4.9, +5.3 (FF)
     - 0
     - 0 beyond the stock blocks' by the deck
     - byte for byte as the working tree's run 020; 45.6 minutes
   * - `021 <021-tile-area.rst>`_ attempt 1, gates over 16 bits, own
       taps, no DC gates
     - tile
     - final database
     - +42.2
     - 0
     - -0.4 (flow's own)
     -
     - 0 (router)
     - utilization 57.4%, 826 hold buffers
   * - `021 <021-tile-area.rst>`_ attempt 2, three groups ungated, hold
       buffers
     - tile
     - final database
     - +36.4
     - 0
     - +1.8 (flow's own)
     -
     - 0 (router)
     - utilization 57.2%, 313 hold buffers
   * - `021 <021-tile-area.rst>`_ no placement repair on spread cells
     - tile
     - GDS, SIGNOFF PASS
     - +53.6
     - 0
     - +8.9 (SS), +6.3 (FF)
     - 0 tracks
     - 0 beyond the stock blocks' by the deck
     - 14,204 cells, utilization 56.8%, IR 0.31%
   * - `021 <021-tile-area.rst>`_ column on the new tile
     - column
     - GDS, SIGNOFF PASS
     - +69.4
     - 0
     - +21.3 (SS), +7.4 (FF)
     - 0 edges
     - 0 beyond the stock blocks' by the deck
     - die 111.7 x 921.6 um, 24,962 cells, IR 0.88%
   * - `021 <021-tile-area.rst>`_ flat timing
     - both
     - flat timing on the final layouts, hold at SS and FF
     - +9.7
     - 0
     - +18.3 (SS), +7.2 (FF)
     -
     -
     - revision 2: 5 of 117 rows over in each mode, all output minima at SS
   * - `022 <022-release.rst>`_ release run, commit 5871b2c
     - both
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS at both levels
     - +53.6 tile, +69.4 column
     - 0
     - +6.3, +7.4 (FF)
     - 0
     - 0 beyond the stock blocks' by the deck
     - byte for byte as the working tree's run 021; 48 minutes; flat timing
       open on five SS output minima of revision 2
   * - `023 <023-tile-area-56.rst>`_ attempt 20, tile at 55.88%
     - tile
     - final, sign-off's slack and electrical checks
     - +51.6 (flow), +59.9 (sign-off)
     - 0
     - +9.8 (flow), +4.6 (FF, sign-off)
     -
     - 0 (router)
     - 5,314.9 um2 of cells, taps and macros, 55.88%; 219 taps, 35 hold
       buffers; twenty attempts in the record
   * - `024 <024-budget-rev2-corners.rst>`_ revision 2 with SS minima
     - both
     - flat timing on the release 1.1 layouts
     - +9.7
     - 0
     - +18.3 (SS), +7.2 (FF)
     -
     -
     - revision 2: 0 of 117 rows over in func and in shift
   * - `024 <024-budget-rev2-corners.rst>`_ one minimum for both corners
     - tile
     - final database from ``4_place``
     - +5.1 (flow's own)
     - 0
     - +9.8
     -
     - 0 (router)
     - utilization 57.15%, 508 hold buffers; not taken
   * - `025 <025-net-rsp-path.rst>`_ response pins, attempt 1
     - column
     - ECO stage on the release 1.1 tile
     - +119.0 on ``net_rsp_data`` (flow's own)
     -
     -
     -
     -
     - stopped: ring trunk pin at 65.36 ps of slew at SS
   * - `025 <025-net-rsp-path.rst>`_ response pins, trunk buffers at 50 um
     - column
     - final, flat timing on the release 1.1 tile
     - +70.1 (flat)
     - 0
     - +18.3 (SS), +6.4 (FF), flat
     -
     - 0 (router)
     - revision 2: 0 of 117 rows over in each mode
   * - `026 <026-release.rst>`_ run 023 tile, run 025 column, together
     - both
     - flat timing on the final layouts
     - +49.8 (flat)
     - 0
     - +12.9 (SS), +5.0 (FF), flat
     -
     - 0 (router, after the ECO stage)
     - ``scan_out[0]`` 0.2 ps over its SS minimum; buffers on the scan hops
   * - `026 <026-release.rst>`_ first release run
     - tile
     - sign-off
     - +59.9
     - 0
     - +4.6 (FF)
     - 0
     -
     - stopped: ``scan_en`` group nets named as their buffers; then 323 ps
       of slew on one group at SS
   * - `026 <026-release.rst>`_ column on the BUFx12 tile
     - column
     - detailed route, stopped after 19 minutes
     -
     -
     -
     -
     - 150 to 230 (router)
     - violations in the channel above ``u_tile4``; two global route
       reserves there stopped at 156 and 228
   * - `026 <026-release.rst>`_ release run, commit 7b90be0
     - both
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS at both levels
     - +63.6 tile, +85.2 column; flat +25.7
     - 0
     - +5.6, +6.4 (FF); flat +5.9 (FF)
     - 0
     - 0 beyond the stock blocks' by the deck
     - tile 55.94%, response channel at 30% density; 0 of 117 budget rows
       over in each mode; 37 minutes
   * - `027 <027-scan-chains.rst>`_ 17 chains, chain 0's budgets on the new ports
     - both
     - flat timing on the final layouts
     - +53.1 (flat)
     - 0
     - +20.6 (SS), +6.1 (FF), flat
     -
     - 0 (router)
     - tile 56.05%; ``scan_out[15:0]`` 296 ps over its setup budget, new
       rows derived; ``gather_*`` 0.5 ps over at SS
   * - `027 <027-scan-chains.rst>`_ input capture gates one stage ahead
     - tile
     - detailed route
     - +32.9
     - 0
     - +4.1 (FF)
     - 0
     - 0 (router)
     - 55.99%, but 17 clock tree pins over 65 ps of slew (70.1 ps at FF);
       rejected, and two variants of it too
   * - `027 <027-scan-chains.rst>`_ final tile, revision 2's new rows
     - tile
     - sign-off
     - +59.6
     - 0
     - +4.1 (FF)
     - 0
     - 0 beyond the stock blocks' by the deck
     - 56.08% (184 hold buffers), listed in ``tb/pending``
   * - `027 <027-scan-chains.rst>`_ hold cells in front of every ring and scan input of a tile
     - column
     - sign-off
     - +78.1; flat +48.6
     - 0
     - +2.4 (FF); flat +3.3 (FF)
     - 0
     - 0 beyond the stock blocks' by the deck
     - 488 hop cells; 0 of 121 budget rows over in each mode
   * - `028 <028-release.rst>`_ release run, commit 5c2ef25
     - both
     - sign-off with the release bars
     - +59.6 tile, +78.1 column; flat +48.6
     - 0
     - +4.1, +2.4 (FF); flat +3.3 (FF)
     - 0
     - 0 beyond the stock blocks' by the deck
     - tile 56.08%, listed; 0 of 121 budget rows over in each mode; 50
       minutes
   * - `029 <029-tile-hold-cost.rst>`_ eleven fixes of the gated input registers' hold
     - tile
     - tree, eight of them routed
     - +31.3 to +58.4 (tree)
     - 0
     - +5.0 (tree)
     - 0
     - not judged
     - 55.92% to 56.19% at the tree, 55.98% to 56.07% routed; see record
   * - `029 <029-tile-hold-cost.rst>`_ port buffers as hold cells, slew sizing on the global route
     - tile
     - sign-off
     - +57.4
     - 0
     - +2.3 (FF)
     - 0
     - 0 beyond the stock blocks' by the deck
     - 55.99% (65 hold buffers, 287 port hold cells)
   * - `029 <029-tile-hold-cost.rst>`_ tiles clocked against the column's registers, scan pins moved
     - column
     - flat timing on the final layouts
     - +68.8 (before the pins moved); flat +42.9
     - 0
     - +6.0 (FF); flat +4.7 (FF)
     - 0
     - 0 beyond the stock blocks' by the deck
     - 0 of 121 budget rows over in each mode, 12 before the tiles were
       clocked; farthest scan pin 4.6 um
   * - `030 <030-release.rst>`_ release run, commit e5a0eab
     - both
     - sign-off with the release bars
     - +57.4 tile, +86.8 column; flat +42.9
     - 0
     - +2.3, +6.5 (FF); flat +4.7 (FF)
     - 0
     - 0 beyond the stock blocks' by the deck
     - tile 55.99%; 0 of 121 budget rows over in each mode; every own check
       passes; 48 minutes
   * - `031 <031-tile-power.rst>`_ clock gates on the registers' own enables
     - tile
     - tree; routed for the sign-off's power alone
     - +56.8 (tree)
     - 0
     - +5.1 (tree)
     - 0
     - not judged
     - 56.02% at the tree, over 56%; 1.380 mW outside the banks (-24.0%)
   * - `031 <031-tile-power.rst>`_ the same with a shifting order queue
     - tile
     - sign-off power, slack and clocks
     - +40.3
     - 0
     - +2.1 (FF)
     - 0
     - not judged
     - 55.80%; 1.365 mW outside the banks (-24.8%)
   * - `032 <032-release.rst>`_ release run, commit fb42a64
     - both
     - sign-off with the release bars
     - +40.3 tile, +62.0 column; flat +49.8
     - 0
     - +2.1, +6.8 (FF); flat +5.0 (FF)
     - 0
     - 0 beyond the stock blocks' by the deck
     - tile 55.80%, 1.365 mW outside the banks; 0 of 121 budget rows over in
       each mode; every own check passes; 49 minutes
   * - `033 <033-release.rst>`_ release run, commit 3846524: release 1.5
       with the ECO holding the banks in scan shift
     - both
     - sign-off with the release bars
     - +40.5 tile, +62.0 column; flat +49.8
     - 0
     - +2.2, +6.8 (FF); flat +5.0 (FF)
     - 0
     - 0 beyond the stock blocks' by the deck
     - tile 55.81%, 12 cells added and nothing else changed; 0 of 121 and 0
       of 124 budget rows over; every own check passes; 48 minutes

   * - `034 <034-column-rebuild.rst>`_ the column built again from its own
       flow on release 1.6's tile, eleven builds
     - column
     - final layout, flat timing on the flow's extraction
     - +69.3; flat +73.1
     - 0
     - +23.8 (SS); flat +22.0, +5.0 (FF)
     - 0
     - 0 by the router
     - trees 366 buffers in place of 399, hold buffers 753 in place of
       1,819; 0 budget rows over in func, shift and ``scan_en``; three
       regions tried and dropped

   * - `035 <035-release.rst>`_ release run, commit 20d073d: release 1.6's
       tile and the column built from its own flow
     - both
     - sign-off with the release bars
     - +40.5 tile, +91.2 column; flat +73.1
     - 0
     - +2.2, +8.2 (FF); flat +5.0 (FF), +22.0 (SS)
     - 0
     - 0 beyond the stock blocks' by the deck
     - column 3,512.5 um2 of cells, 753 hold buffers; 0 of 121, 124 and 124
       budget rows over; every own check passes; 54 minutes

   * - `036 <036-fill-pair.rst>`_ fill beats whole across ``rst_n``:
       release 1.8, commit b533938, the tile's second ECO and the column
       built again
     - both
     - sign-off with the release bars
     - +40.4 tile, +119.3 column; flat +73.1
     - 0
     - +2.2, +8.8 (FF); flat +5.0 (FF), +22.0 (SS)
     - 0
     - 0 beyond the stock blocks' by the deck
     - tile 55.82% (3 ECO cells), column 3,412.1 um2 of cells; 0 of 121,
       124 and 124 budget rows over; every own check passes; 56 minutes

The pictures of the tile, ``tile_place.png`` and ``tile_route.png`` (800 px
wide), outline and name the four banks, mark each bank's pin edge and the
tile's 36 um west band, and label the port groups on each edge. Those of the
column, ``column_place.png`` and ``column_route.png``, are drawn upright and
1,600 px tall, with the eight tiles named and the widths of the spine and
the east strip marked. Supply wires and fill are hidden, and the placed
pictures hide the nets as well. ``column_units.png`` colours the placed
column's registers by unit, and ``column_scan_en.png`` shows the routed
``scan_en`` tree's cells and wires alone.

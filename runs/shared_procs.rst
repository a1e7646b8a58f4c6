Shared flow procedures, runs share-pair-1 and share-top-1
=========================================================

The partition's flow scripts and the top's each carried their own copy of the procedures that read views and
stages, convert units, time clock arrivals, count cells, insert and stitch scan, tabulate the worst paths and
find slew violators. One copy of each now stands in ``flow/procs.tcl``, which ``flow/common.tcl`` and
``flow/top/common.tcl`` both source. Each level keeps its own ``wire_values``, since the top estimates its signal
wires on M6 and M7, and its own helpers that the other level has no use for (``row_space`` and ``place_near`` in
the partition, ``strips`` and ``relay_cells`` at the top). The layouts of both levels are the same, byte for
byte, before and after the change.

What moved
----------

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - procedures
     - copies before
     - now
   * - ``microns``, ``dbu``, ``write_stage``
     - ``flow/common.tcl``, ``flow/top/common.tcl``
     - ``flow/procs.tcl``
   * - ``box_of``
     - ``flow/top/common.tcl``, ``flow/pins.tcl``, ``checks/floorplan_check.tcl``
     - ``flow/procs.tcl``
   * - ``read_views``, ``read_corners``, ``read_stage``
     - both ``common.tcl`` files, and the same reads written out in ``flow/timing.tcl``, ``flow/abstract.tcl``,
       ``flow/sram_hold.tcl`` and ``flow/top/hold.tcl``
     - ``flow/procs.tcl``
   * - ``clock_arrival``
     - ``flow/cts.tcl``, ``flow/top/common.tcl``, and ``arrival`` in ``flow/top/balance.tcl``
     - ``flow/procs.tcl``
   * - ``logic_cells``, ``driver_of``, ``macros_of``
     - ``flow/place.tcl``, ``flow/top/common.tcl`` (``partitions``), ``flow/common.tcl``
     - ``flow/procs.tcl``
   * - ``swap_scan_flops``, ``check_scan_cells``
     - ``flow/scan.tcl``, ``flow/top/scan.tcl``
     - ``flow/procs.tcl``
   * - ``chain_order``, ``stitch_chain``, ``remove_unloaded``
     - ``flow/place.tcl``, ``flow/top/place.tcl``
     - ``flow/procs.tcl``
   * - ``depth_table``
     - ``flow/timing.tcl``, ``flow/top/timing.tcl``
     - ``flow/procs.tcl``
   * - ``worst_slew``, ``slew_violators``, ``larger_sizes``
     - ``flow/eco.tcl``, ``eco/common.tcl``
     - ``flow/procs.tcl``
   * - ``level_of``
     - ``checks/flat_skew.tcl``, ``checks/flat_timing.tcl``
     - ``checks/flat_design.tcl``

The block views come from the environment that each level's make sets: ``PARTITION_LEF`` at the top, else
``MACRO_LEFS``. The libraries of a corner come from ``SLOW_LIBS``, ``TYPICAL_LIBS`` or ``FAST_LIBS``.
``read_stage`` reads one corner alone, or defines several when it is given a list, so the partition's
``read_corners ODB`` became ``read_stage ODB {slow fast}``. ``partitions`` is now ``macros_of`` of the partition
master. The stamps of the partition's stages, its post-route ECO, its views and its timing report, of the top's
stages and of both B0 ECOs hash ``flow/procs.tcl``.

A few commands moved within their group of settings. At the top's clock tree, ``set_dont_use`` now comes
before ``set_wire_rc -clock``. In its routing and B0 stages ``::clock_tree_built`` is set before the stage is
read, and ``set_propagated_clock`` follows the wire values. The constraints are still read before the wire
values in every stage, so the port budgets that they compute see the same timing. The post-route ECO now sets
its slew limit a second time, with the same value, inside ``slew_violators``. Its size list now comes from
``larger_sizes``, which gives the same sizes for every cell of the kit. For a driver whose name has no size in
it, such as an SRAM, the old code stopped with an error or took the family of the previous driver, and the new
one leaves the driver as it is. The partition's ECO met no such driver.

Runs
----

The reference is a clean build at commit ``64892e0`` of both levels. Its partition layout was copied before
its build folder was cleared and rebuilt at ``d39995f``, which changes the ``Makefile`` alone. That second build
writes the partition views on sign-off's parasitics from a run of the parasitics check, and its top reads them.

Run ``share-pair-1`` (commit ``aa8c286``) took a copy of the reference's partition folders, kept the netlist
and ran ``make gds``, ``make -f flow/flow.mk eco`` and ``make abstract``. The synthesis stamp was written again
and the netlist touched, because the stamp hashes file names and the worktree's path differs from the reference's.
Every layout stage reran, since each one sources ``flow/common.tcl``. ``make abstract`` then ran a second time
with ``ABSTRACT_SIGNOFF`` on a copy of the second reference's parasitics run, as its ``make signoff`` does. Run
``share-top-1`` took the reference's top netlist in the same way and ran ``make -f flow/top.mk final`` on the
views of that second abstract run, which again reran every stage. Runs took 8 threads at the partition and 6
at the top, as the flow pins them.

The checksums below are the first 12 digits of SHA-256. The partition's stages and its views on the flow's
extraction are compared with the first reference build, whose stage files the second build repeated byte for
byte. The views on sign-off's parasitics, the GDS files and the top are compared with the second build.

.. list-table::
   :header-rows: 1
   :widths: 44 20 20 16

   * - file
     - reference
     - ``share-pair-1``, ``share-top-1``
     - result
   * - ``ibuf_pair/1_floorplan.def``
     - ``321dc85ff7d4``
     - ``321dc85ff7d4``
     - same
   * - ``ibuf_pair/2_pins.def``
     - ``44317f961b36``
     - ``44317f961b36``
     - same
   * - ``ibuf_pair/3_pdn.def``
     - ``ee3137f4ed82``
     - ``ee3137f4ed82``
     - same
   * - ``ibuf_pair/4_scan.def``
     - ``1d9aeaefda0c``
     - ``1d9aeaefda0c``
     - same
   * - ``ibuf_pair/5_place.def``
     - ``3a2bfa7d41fe``
     - ``3a2bfa7d41fe``
     - same
   * - ``ibuf_pair/5_place.v``
     - ``f56f9c1c1f23``
     - ``f56f9c1c1f23``
     - same
   * - ``ibuf_pair/6_cts.def``
     - ``655137de3c1f``
     - ``655137de3c1f``
     - same
   * - ``ibuf_pair/7_groute.def``
     - ``0d49dc8be0da``
     - ``0d49dc8be0da``
     - same
   * - ``ibuf_pair/8_droute.def``
     - ``fde69c2900bb``
     - ``fde69c2900bb``
     - same
   * - ``ibuf_pair/final.def``
     - ``6c221459ddac``
     - ``6c221459ddac``
     - same
   * - ``ibuf_pair/final.v``, ``final.pg.v``
     - ``6fb3f130fece``, ``cd7fac870ebe``
     - ``6fb3f130fece``, ``cd7fac870ebe``
     - same
   * - ``ibuf_pair_eco/final.def``
     - ``09bf7673add2``
     - ``09bf7673add2``
     - same
   * - ``ibuf_pair_eco/final.v``, ``final.pg.v``
     - ``28e5a657a696``, ``7cff0566a71b``
     - ``28e5a657a696``, ``7cff0566a71b``
     - same
   * - ``ibuf_pair/abstract``, flow extraction: LEF, slow, typical, fast
     - ``166507bd97a9``, ``00e966c2f8f8``, ``2ef7f6e52f6e``, ``c75b0224a368``
     - the same four
     - same
   * - ``ibuf_pair/abstract``, sign-off parasitics: slow, typical, fast
     - ``21dd12c361a7``, ``db2d7d5893d2``, ``3b226176d2c1``
     - the same three
     - same
   * - ``sorgue_ibuf/ibuf_pair.lef`` (routing view)
     - ``5ed1b4de1117``
     - ``5ed1b4de1117``
     - same
   * - ``sorgue_ibuf/1_floorplan.def``
     - ``1bfd03478e4e``
     - ``1bfd03478e4e``
     - same
   * - ``sorgue_ibuf/2_pins.def``
     - ``f7f3a419ca38``
     - ``f7f3a419ca38``
     - same
   * - ``sorgue_ibuf/3_pdn.def``
     - ``9890ef4af8b6``
     - ``9890ef4af8b6``
     - same
   * - ``sorgue_ibuf/4_scan.def``
     - ``b3224ce644bc``
     - ``b3224ce644bc``
     - same
   * - ``sorgue_ibuf/5_place.def``
     - ``9ca43675745f``
     - ``9ca43675745f``
     - same
   * - ``sorgue_ibuf/6_cts.def``
     - ``94d2f03c3393``
     - ``94d2f03c3393``
     - same
   * - ``sorgue_ibuf/7_route.def``
     - ``4071a7d075a7``
     - ``4071a7d075a7``
     - same
   * - ``sorgue_ibuf/8_balance.def``
     - ``bfe183d8c172``
     - ``bfe183d8c172``
     - same
   * - ``sorgue_ibuf/9_hold.def``
     - ``e3c5f14298d8``
     - ``e3c5f14298d8``
     - same
   * - ``sorgue_ibuf/final.def``
     - ``3da3da84d7d4``
     - ``3da3da84d7d4``
     - same
   * - ``sorgue_ibuf/final.v``
     - ``11b05accc9ca``
     - ``11b05accc9ca``
     - same
   * - GDS of ``ibuf_pair``, ``ibuf_pair_eco`` and ``sorgue_ibuf``, dates blanked
     - ``cfb94ebaaaae``, ``dcc1e5c62dac``, ``7713dde81dcf``
     - the same three
     - same
   * - SPEF of ``7_route``, ``8_balance`` and ``9_hold``, ``*DATE`` line left out
     - equal
     - equal
     - same

The netlists of the top's other stages (``5_place.v`` to ``9_hold.v``) are the same too. The GDS and SPEF
files differ as whole files only by the time of writing. KLayout stamps each library and structure record with
the date, and the extraction writes a ``*DATE`` line. ``flow/gds.py``, which the change leaves alone, wrote two
different files from the same partition DEF in two runs a few seconds apart (``ff35f93e5a70`` and
``b28c69387761``), which are equal once their dates are blanked. The partition's figures are as before:

.. code-block:: text

   final: slow setup worst 6.9 ps
   final: fast hold worst 10.1 ps
   eco: 16 cells resized, 10 added, 3 of 48146 placed cells moved
   eco: 0 pins over 144.0 ps at SS after the ECO

Scripts outside these targets
-----------------------------

The scripts that ``make gds``, ``make abstract`` and ``make -f flow/top.mk final`` do not run were run twice on
the same databases of these runs, once as they stood at ``64892e0`` and once as changed, with the same
environment as their make rules give them. Their reports and their tagged log lines are equal.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - script
     - input and outputs compared
   * - ``flow/timing.tcl``, ``flow/checks.tcl``, ``flow/congestion.tcl``
     - partition ``5_place``, both corners and both modes: reports, ``check_setup`` files, congestion report
   * - ``flow/sram_hold.tcl``
     - partition ``final``: report
   * - ``checks/floorplan_check.tcl``
     - partition ``5_place``, alone and with each of its two bad inputs from ``tests/cases``: 51, 53 and 52 lines,
       pass, fail and fail as before
   * - ``flow/top/timing.tcl``, ``flow/top/congestion.tcl``
     - top ``5_place`` and ``9_hold`` (on its SPEF), both corners: reports
   * - ``checks/flat_skew.tcl``, ``checks/flat_timing.tcl``
     - both levels' ``final.v`` without parasitics, both corners: reports, and the same verdicts (without
       parasitics the skew check fails at both corners and flat hold fails at FF)
   * - ``eco/ibuf_pair_b0.tcl``
     - ``make b0-pair`` against the second reference's, on sign-off's parasitics: ``final.def``, ``final.v``,
       ``final.pg.v``, the slew reports, 81 ``b0:`` lines and the GDS with dates blanked
   * - ``eco/sorgue_ibuf_b0.tcl``
     - top ``final`` with sign-off's parasitics and the A0 partition views: the same 7 ``b0:`` lines and slew
       reports, and the same stop in its first round (below)

Failed or not checked
---------------------

The B0 partition views are not built, at ``64892e0`` as here. The rule in ``eco/eco.mk`` runs
``flow/abstract.tcl`` for the LEF without ``LIB``, which the script reads first:

.. code-block:: text

   Error: abstract.tcl, 6 can't read "::env(LIB)": no such element in array

So ``make b0-top`` could not run, and the top's B0 script was compared on the A0 partition views instead. On
those it stops in its first round, old and new alike, because the slew report names a top port
(``egr_flit[1632]``) that ``violating_nets`` looks up as a pin. Neither fault is mended here. The top's
``final.def`` rule depends on ``flow/top/final.tcl`` and ``9_hold.odb`` alone, so a change of ``flow/procs.tcl``
or of ``flow/top/common.tcl`` does not by itself rerun it. ``eco/handoff.tcl`` and ``flow/picture.tcl`` read
their views without the shared procedures and were not changed.

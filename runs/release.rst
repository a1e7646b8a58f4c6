Release runs, release-1 to release-2
====================================

``make signoff`` builds both levels from a clean checkout and runs every sign-off configuration, the own
checks, the proofs and B0. Its steps now run side by side where their inputs allow: the partition's
recording run beside the top's layout, and each B0 ECO on sign-off's parasitics of A0 from a run of the
parasitics check alone. A release run compares its figures with the record, so ``--record`` and
``--release`` cannot share a run. The partition's release run follows its recording run, and the top's runs
beside its recording run, since each takes about two hours.

release-1
---------

Run ``release-1`` is ``make signoff`` from a clean checkout of commit ``d39995f``. It was stopped after the
top's layout, once the faults below were found, and none of its sign-off runs reached a verdict. The
partition's recording run had passed every check that had reported (28 groups, DRC and mutants among them).

* The B0 partition's LEF was never written: the step ran the abstract script without the Liberty file, view
  constraints and test-pin setting that the script has needed since the views of both modes were added
  (``can't read "::env(LIB)"``), so the B0 top could not start. The B0 top's repair would also have stopped on
  its first round, since a top-level port (``egr_flit[1632]``) in the slew report was looked up as a pin.
* The partition's B0 ECO left 5 pins over 120 ps, worst 161.5 ps, on write-data wires that detour round the
  banks, where its buffers stood beside their drivers.
* The top's slew, read on its hold stage with OpenSTA at SS on the flow's extraction, falls in three classes:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - class
     - pins
     - cause
   * - crossing pins over their 120 ps
     - 2,169
     - the M7 segments themselves (``doc/spec.rst``, Drivers); 8 of them, the ingress bits 179 and 204 of
       the north row, are over 160 ps, at 161.8 to 170.5 ps
   * - scan enable and repair buffers of the south strip
     - about 260
     - up to 304 ps; the placement prices every wire on M6 and M7, and these short nets run on the low
       layers. The layout tool judges no slew on a net that case analysis holds constant, so its own reports
       never showed them.
   * - clock trunk
     - 1
     - ``clock_middle/A``, 330 ps, one BUFx16f on the 320 um from the root to the trunk's middle

Segment of the worst crossing, ``u_pair5/ing_flit[179]`` (north row ingress behind ``u_pair1``'s band):

.. code-block:: text

   input2243/Y (BUFx16f, strip driver)      slew  28.5 ps
   u_pair1/feed_north_in[180]                slew 116.6 ps   98 um, 32.5 fF
   u_pair1/feed_north_out[180] (view)        slew  95.9 ps   at 43.7 fF
   u_pair5/ing_flit[179]                     slew 166.9 ps   1.42 kohm, 30.1 fF of wire, 9.7 fF pin

Fixes
-----

* The top gets a slew stage after hold repair (``flow/top/slew.tcl``, stage ``10_slew``), which times the
  routed top on OpenROAD's extraction with the scan pins free, resizes each driver over 144 ps, and splits
  a net halfway where the net neither reaches a partition nor spans more than 100 um. Run ``slew-trial-1``
  ran it on the hold stage of ``release-1``: 2,508 pins over 144 ps before, of which 2,178 crossing pins and
  3 on the clock tree were left alone, and 25 cells changed. Afterwards no scan enable pin was over 160 ps;
  13 inputs of the scan output buffers at the west edge (up to 276.9 ps) and one channel repeater (164.6 ps)
  remained. These are the last spans of channel wires to the west edge, which cross a whole partition
  column, about 210 um, where no row takes a buffer. A first version of the split drew a buffer over a
  partition to 395 ps, so such nets are now only resized.
* The clock trunk gets three repeaters 80 um apart from the root to its middle (``flow/top/cts.tcl``). In the
  trial layout of commit ``e738ad9`` the middle then read under 144 ps and ``clock_half0/A`` 157.1 ps.
* The B0 partition's LEF step gets the inputs of the abstract script, the B0 repair takes top-level ports,
  leaves loads under dont_touch on their driver, and places a buffer halfway between the driver and its loads
  where that point is clear of the macros. On the partition of ``release-1`` that left 2 pins over 120 ps,
  worst 140.3 ps, after three rounds that took the pins over the target from 54 to 27 to 10, so the partition
  now runs up to five rounds and the top three.
* The partition's post-route repair and the top's slew stage share one procedure (``flow/procs.tcl``). On the
  partition of ``release-1`` the shared version gave the same ECO layout, netlist and views byte for byte.

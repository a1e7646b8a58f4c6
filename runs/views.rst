Partition views for both modes and flat timing, run top-signoff-3p
==================================================================

The partition's timing views had no arc from the clock to ``scan_out``, so the top's 32 partition scan outputs
were unconstrained in ``top-signoff-1``, and the views read the hold requirement of the partition's input
registers lower than flat timing did. Both came from how the views were written. The layouts are those of
``top-signoff-1`` (top, commit ``8d7eb12``) and ``pair-signoff-7`` (partition, commit ``e949426``); neither was
rebuilt for this record.

Views
-----

Sign-off's ``[[macro]]`` entry takes one Liberty file at each corner and none for each mode, and so does the top
flow. The views were compared group by group at each corner:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - timing groups
   * - functional (``scan_mode`` and ``scan_en`` at 0)
     - 2,478, with the setup and hold checks of ``scan_in`` but no arc to ``scan_out``
   * - shift (both at 1)
     - the same, and 8 more from ``clk`` to ``scan_out``
   * - both modes (test pins free)
     - the same, and 12 more on ``scan_en``, ``scan_mode`` and from ``scan_mode`` to ``scan_out``

The groups that two views share are equal, but for the early arcs to ``scan_out``, which differ by up to 11.7 ps
at one entry of their tables. The shift view would carry both modes as well, but only because the timing
model keeps the checks of a flop's D pin with ``scan_en`` at 1. The top therefore reads the view
written with the test pins free (``make abstract``), and ``make abstract_modes`` writes the functional and shift
views beside it. In the functional mode the top holds the partitions' ``scan_out`` pins at 0 by case analysis,
since the gate behind them does so and the view cannot show it. Without that line the layout tool's timer put
them up to 984 ps short of the core period at SS.

The views are now written from the layout after the post-route ECO, which is the one the top's GDS holds, and on
the parasitics of the partition's sign-off run where that run read the same DEF. The flow's own extraction had
put the hold requirement of the input registers 2.3 ps lower at FF (median of the 1,170 inputs, up to 4.5 ps),
and their setup requirement 2.2 ps higher. ``ing_flit[538]`` of ``u_pair0``, at FF:

.. code-block:: text

   hold_rising at ing_flit[538], first table entry   flow extraction 95.50 ps   sign-off extraction 99.58 ps

No session loads the views at several corners while writing them. The top's clock tree and routing stages
read the slow and the fast view together, each at its own corner, and their fast corner takes the same hold
arc of 105.9 ps at ``u_pair0/ing_flit[538]`` as a session with the fast corner alone.

Sign-off
--------

Run ``top-signoff-3p`` is ``signoff run signoff/sorgue_ibuf.toml --only constrained,crossings,slack,exceptions,sdc``
on the layout of ``top-signoff-1``, with the views of commit ``8821f39`` and the case analysis of ``c4d485d``:

.. code-block:: text

   FAIL  crossings    2 of 3 items passed, 91 s
           fail other/scan_in*: u_pair*.scan_out*: matches no crossing that an earlier entry has not taken
   OPEN  slack        33 of 36 items passed, 484 s
           fail setup/func/SS: -0.009911 ns (at least 0), gnt_queue[18] to u_pair1/gnt_queue[8]; 6 of 14449 endpoints miss
           fail hold/func/FF: -0.006568 ns (at least 0), ing_flit[538] to u_pair0/ing_flit[538]; 72 of 14485 endpoints miss
           fail hold/shift/FF: -0.006568 ns (at least 0), ing_flit[538] to u_pair0/ing_flit[538]; 72 of 14485 endpoints miss
   PASS  exceptions   3 of 3 items passed, 1593 s
   FAIL  constrained  19 of 21 items passed, 1594 s
           fail pending/endpoints/func: nothing fails under the pending row sorgue_ibuf:constrained:endpoints/func: remove the row
           fail pending/endpoints/shift: nothing fails under the pending row sorgue_ibuf:constrained:endpoints/shift: remove the row
   PASS  sdc          22 of 22 items passed, 1607 s

Every endpoint is now constrained in both modes, and both pending rows are removed. The scan outputs of the
partitions are clocked, so the crossing entry for the scan chains keeps only the top's ``scan_in`` ports, whose
setup the functional constraints leave untimed. With the entry narrowed (``835c94d``), a run of the
crossings check alone (``top-signoff-4p``) passed:

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 91 s
           note: listed with a reason, and not verified: other/scan_in*

Flat timing
-----------

``make own-flat-timing`` read the netlists and SS and FF parasitics of ``top-signoff-1`` and ``pair-signoff-7``:

.. code-block:: text

   flat_timing: note: 2668 drivers have no parasitics, 0 have them only in part
   flat_timing: FAIL slow setup worst slack -9.3 ps (at least 0), total negative slack -28.3 ps, 5 of 158745 endpoints failing
   flat_timing:      u_pair0           1 failing endpoints
   flat_timing:      u_pair1           4 failing endpoints
   flat_timing: FAIL fast hold worst slack -7.5 ps (at least 0), total negative slack -294.6 ps, 120 of 158745 endpoints failing
   flat_timing:      u_pair0         120 failing endpoints

.. list-table::
   :header-rows: 1

   * - timing
     - worst setup at SS
     - worst hold at FF
   * - ``top-signoff-1``, views of the flow's extraction
     - -13.7 ps, 6 endpoints
     - -2.7 ps, 40 endpoints
   * - ``top-signoff-3p``, views of sign-off's extraction
     - -9.9 ps, 6 endpoints
     - -6.6 ps, 72 endpoints
   * - flat, both levels
     - -9.3 ps, 5 endpoints
     - -7.5 ps, 120 endpoints

To find what separates the two, the top was timed with each view in the layout tool's timer, on the same top
parasitics as the flat check, and every path at a top port was compared with its flat twin. With the new views, the
paths between a partition and the top agree with flat timing to within 2.5 ps in the median of each group, once the
register that the port budgets count from is allowed for. The outliers, up to 69 ps, are crossings whose slew or
load lies far outside the views' tables, where the view is the more pessimistic. The top's constraints take the
register nearest the mean clock arrival. At the top that is one of the top's own registers, while flat it is a
partition register, which the clock reaches 12.6 ps later at SS (late arrival) and 1.6 ps earlier at FF (early
arrival). That moves every input path by those amounts and every output path by 11.5 and 6.1 ps the other way, more
where a launching register shares less of its clock path with the partition register. It is a matter of definition,
not of the views. Register-to-register paths across the levels, from a partition's egress flops to the top's
retiming flops, agree within 1.6 ps at SS, where the old views differed by up to 10.3 ps.

.. list-table::
   :header-rows: 1

   * - flat less view-based slack, median (ps)
     - old views, SS
     - new views, SS
     - old views, FF
     - new views, FF
   * - into the partitions (``ing_*``, ``gnt_*``)
     - -7.8 to -11.5
     - -10.8 to -12.9
     - -3.0 to -5.8
     - -1.2 to -3.8
   * - out of the partitions (``crd_*``, ``ing_ready``, ``gnt_ready``, ``qs_nonempty``)
     - +15.5 to +21.3
     - +12.3 to +12.8
     - +4.9 to +7.0
     - +5.8 to +6.1
   * - partition egress into the top's retiming flops
     - 0.0 (up to +10.3)
     - +0.3 (up to +1.6)
     - 0.0
     - 0.0

Hold inside the partition loses nothing flat: its worst register-to-register hold path, ``tail_record[6]`` of
queue 4 into queue 10's scan input, has +11.2 ps in every copy flat and +11.1 ps in ``pair-signoff-7``. What
the input registers lost flat came from the views' extraction and the reference register, as above.

A net that crosses a partition port takes its top part from the top's parasitics and its inner part from the
partition's, and the timer joins them at the port. The output ``ing_ready[1]`` of ``u_pair4`` carries 1.79 fF in
the top's file and 9.92 fF in the partition's, and 11.71 fF flat. No driver has parasitics only in part, so
the feedthrough repeaters that another change puts into the partitions will be timed through their cells and
both files. The check now prints that count beside the drivers without parasitics, which are tie cells and
unused read data of the link RAMs.

The sign-off timer and the flat check's timer take different arrivals of that register for an output's
required time, so the sign-off figures of output paths are not comparable with the flat ones. No failing path
is an output.

Failing paths
-------------

Setup at SS, five grant endpoints in ``u_pair0`` and ``u_pair1``. The top's port buffer drives a 200 um M7
crossing, which reaches the partition's input buffer with 373 ps of slew, and the partition's hold repair put a
delay cell behind it, which that slew slows further:

.. code-block:: text

       Cap    Slew   Delay    Time   Description
                    957.53  957.53   clock network delay (propagated)
                    533.00 1490.53 v input external delay
     57.53   16.85   29.53 1524.76 v input48/Y (BUFx10_ASAP7_75t_L)
            372.62  122.66 1647.42 v u_pair1/input29/A (HB1xp67_ASAP7_75t_R)
      1.49   39.91  100.19 1747.61 v u_pair1/input29/Y (HB1xp67_ASAP7_75t_R)
      0.61   32.13  111.56 1859.46 v u_pair1/hold17942/Y (HB4xp67_ASAP7_75t_R)
                    831.52 1898.22   clock network delay (propagated)
                    -18.06 1850.17   library setup time
                             -9.33   slack (VIOLATED)

This is the crossing's slew, which the feedthrough repeaters are to close, and no view or flow fault.

Hold at FF, 120 ingress endpoints of ``u_pair0``. The partition's input registers are clocked 93 ps after the
reference register (615.6 against 522.6 ps), and the top's 17 ps and the partition's 81 ps of path, three hold
cells among them, cover that but for 7.5 ps. The top's hold repair worked against the old views, which put
these requirements up to 4.5 ps low. With the new views sign-off reads -6.6 ps here, so the top's hold repair
can now see these endpoints, and about 1 ps is left between the two for the reference register. That repair was
not run.

.. code-block:: text

      Cap   Slew  Delay   Time   Description
                522.6  522.6   clock network delay (propagated)
    1.7    8.0   13.8  538.9 v input3973/Y (BUFx2_ASAP7_75t_R)
           8.1    0.4  539.3 v u_pair0/input519/A (HB1xp67_ASAP7_75t_R)
    4.0   34.6   24.3  563.6 v u_pair0/input519/Y (HB1xp67_ASAP7_75t_R)
    0.4    8.5   29.1  595.1 v u_pair0/hold18457/Y (HB2xp67_ASAP7_75t_R)
    0.3    5.7   12.3  607.4 v u_pair0/hold19377/Y (HB1xp67_ASAP7_75t_R)
    0.6    7.6   12.7  620.1 v u_pair0/hold20524/Y (HB1xp67_ASAP7_75t_R)
                615.6  615.6   clock network delay (propagated)
                  7.0  627.7   library hold time
                        -7.5   slack (VIOLATED)

Not run
-------

The top was not placed, routed or repaired again with the new views, so its layout and the flat figures are
those of ``top-signoff-1``. No whole sign-off run was made, and the shift mode was not timed flat.

Flat hold against the top's hold through the views
==================================================

In run ``release-2`` (commit ``87ec494``) the flat timing check failed hold at FF by 12.3 ps on 353 endpoints,
all of them partition input registers behind the top's ``ing_*`` and ``gnt_*`` ports. The top's sign-off,
which times the partitions through their FF view, read hold at +3.0 ps. The views are not the cause. The two
timed the port paths against different registers, because the port budgets count from the register nearest
the mean clock arrival, and the mean that the top's constraints find depends on which registers the session
can see.

The runs below read the layouts and sign-off parasitics of ``release-2`` and were not rebuilt. Run
``flat-hold-1`` timed the worst endpoint and every clocked input port at FF, flat as the check loads the design
and at the top through the FF view, in the layout tool's timer. Run ``flat-hold-2`` did the same for setup at
SS. Run ``flat-hold-3`` is ``make own-flat-timing``, ``make own-flat-timing-case``, ``make own-skew`` and
``make b0-flat-timing`` with the check of this commit.

Cause
-----

The worst endpoint is ``ing_flit[217]`` into ``u_pair0/g_port[0].u_ing.flit[217]$_DFF_P_/D``, at FF:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - term
     - flat, as the check loaded it
     - top through the FF view
   * - register that the port budgets count from
     - ``u_pair4/u_qtab.g_port[0].g_queue[1].grant_count[0]$_SDFF_PP0_/CLK``
     - ``u_egress.egr_flit[2394]$_DFF_P_/CLK``
   * - its early clock arrival, where the port data start
     - 434.7 ps
     - 451.2 ps
   * - data at the strip driver ``input1445/Y``
     - 451.2 ps
     - 469.7 ps
   * - data slew at ``u_pair0/ing_flit[217]``
     - 39.2 ps at the partition's first cell
     - 27.6 ps
   * - late clock at ``u_pair0/clk``
     - 326.2 ps
     - 327.1 ps
   * - clock slew at ``u_pair0/clk``
     - 16.3 ps at the partition's clock root
     - 14.6 ps
   * - hold requirement
     - 528.6 ps at the flop (clock 516.2, uncertainty 5.0, hold 7.5)
     - 468.4 ps at the pin (clock 327.1, uncertainty 5.0, view arc 136.3)
   * - slack
     - -12.3 ps
     - +5.3 ps

Of the 17.6 ps between the two, 16.5 ps is the reference register, and the views' model of the partition gives
the other 1.1 ps. The clock reaches the partition pin within 1 ps in both. The view's hold arcs have a clock
slew axis from 0 to 156 ps, so the top reads the arc at the 14.6 ps that its tree delivers (136.3 ps, where the
0 ps row gives 132.9 ps), and a missing input transition on ``clk`` in the views' constraints is not the cause.
The sign-off's own report takes ``u_egress.egr_flit[2388]$_DFF_P_/CLK``, whose clock arrives at the same 451.2 ps.

At the top, the partitions' registers stand inside their views, so the mean is that of the top's own 4,381
registers on ``clk``. Flat, the 59,560 partition registers come into it as well:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mean clock arrival
     - FF
     - SS
   * - the top's own registers
     - 485.7 ps
     - 772.3 ps
   * - every register of both levels
     - 467.4 ps
     - 758.8 ps

Every clocked port path moves by about that gap. For the worst slack from each of the 4,464 ports ``ing_valid``,
``ing_flit``, ``gnt_valid`` and ``gnt_queue``, flat less the slack through the view:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - reference of the port budgets in flat timing
     - hold at FF, median (range)
     - setup at SS, median (range)
   * - both levels' registers (check of ``release-2``)
     - -15.7 ps (-18.6 to -4.2)
     - +15.7 ps (-1.1 to +19.5)
   * - the top's own registers (this commit)
     - +0.8 ps (-2.1 to +12.4)
     - -0.8 ps (-17.6 to +3.0)

With the same reference, flat hold at FF is +3.1 ps with no failing endpoint, against the +3.0 ps of the
top's sign-off.

Fix
---

The top's sign-off, its hold repair and its timing all count the port budgets from the top's own registers,
and the flat check is there to time those budgets through both netlists. ``checks/flat_design.tcl`` therefore
disables the clock pin inside each partition copy while the top's constraints are read, so that the register
nearest the mean is found among the top's own registers, and enables it again before timing. The check prints
both means on every run:

.. code-block:: text

   flat_timing: port budgets count from the top's own registers, mean clock arrival 485.7 ps; both levels' mean 467.4 ps
   flat_timing: ok   fast hold worst slack 3.1 ps (at least 0), total negative slack 0.0 ps, 0 of 158377 endpoints failing

Whether a chip that uses the block would launch its data nearer to the mean of every register is not settled
here. Against that mean, the input hold of the layout of ``release-2`` is 12.3 ps short, and the top's hold
repair would have to count from it as well. ``doc/integration.rst`` (Timing) gives the budgets against the mean
arrival at the block's port registers, which is 501.7 ps at FF in ``flat-hold-1`` (474.4 ps over the 4,464
partition registers behind the clocked input ports and 526.3 ps over the 4,960 registers before the clocked
output ports), later than either mean above.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - flat hold at FF
     - flat setup at SS
     - B0 flat hold at FF
   * - ``release-2``, commit ``87ec494``
     - -12.3 ps, 353 endpoints
     - +24.6 ps
     - -18.4 ps, 775 endpoints
   * - ``flat-hold-3``, this commit
     - +3.1 ps, 0 endpoints
     - +14.3 ps (``gnt_valid[3]`` into ``u_pair1``)
     - -1.7 ps, 136 endpoints

In ``make own-flat-timing-case`` the check fails on both of its cases, the new one (``flat_timing_fast_ingress.tcl``) with
hold at FF of -17.6 ps on 503 endpoints. Flat skew is unchanged at 49.5 ps at SS and 52.9 ps at FF.

Open
----

The B0 flat check still fails. 133 of its 136 endpoints are ``egr_flit`` outputs of the top's retiming
registers, at -1.7 ps, and the top through B0's FF view in the layout tool's timer reads the same -1.7 ps at
``egr_flit[1734]``. The B0 sign-off reads +48.3 ps at that port. Its figure fits an output hold counted from the
early clock arrival of its reference register (``u_egress.egr_flit[610]$_DFF_P_/CLK``, 451.0 ps), where the
layout tool's timer takes the late arrival of its own (``u_egress.egr_flit[2435]$_DFF_P_/CLK``, 520.2 ps) less
19.1 ps of reconvergence credit. This was not followed further.

At SS the views read up to 17.6 ps more setup slack than flat timing at some ``ing_flit`` ports, and 6.0 ps more
at the worst one (``gnt_valid[3]``: +14.3 ps flat, +20.3 ps through the view). The views were not written again,
and no sign-off run was made for this record.

Crossings into a partition, runs crossing-in-1 to crossing-in-4
==============================================================

Run ``release-7`` missed the top's setup at SS by 5.0 ps on ``gnt_queue[19]`` into ``u_pair1/gnt_queue[9]``
through ``u_pair5``'s feedthrough, where the partition's own sign-off read +18.3 ps on the same path. The
records of ``release-7`` and ``release-8`` put the difference on the clock arrivals that the two levels count
their budgets from. Taken apart, the path shows two causes, and the second appears once the first is mended.

Input transition
----------------

The partition's constraints drive every input from a BUFx2, which gives ``gnt_queue[9]`` 19 ps of transition,
and the hold repair had made the pin's port buffer an HB1xp67. At the top the pin ends a segment and reads
87.3 ps. The partition's timing view is indexed by that transition, and its setup time at the top's 87.3 ps
and 30 ps of clock transition is -15.8 ps, where the partition's own count comes to -37.9 ps. Timed on
``release-7``'s partition with sign-off's SS parasitics and the view constraints:

.. code-block:: text

   gnt_queue[9] at 19.5 ps   input30/Y (HB1xp67)  39.2 ps   slack  28.5 ps
   gnt_queue[9] at 87.3 ps   input30/Y (HB1xp67)  65.2 ps   slack   8.3 ps

The arrival at the pin, counted from the partition's clock pin, differed between the levels by 1.2 ps only,
so on this path the transition made the miss.

Mend: the layout's repair reads ``constraints/ibuf_pair_flow.sdc``, which times setup at the ingress, grant
and feedthrough inputs with 120 ps, the limit to which the top holds these nets. Sign-off keeps the BUFx2,
because its port check asks for a driving cell at both edges (tried: ``no set_driving_cell for both edges, min
and max`` on 1,182 inputs), and a driving cell overrides an input transition in the timer. The ingress
inputs, and from ``crossing-in-2`` the grant inputs, take a BUFx4 held within 6 um of the pin, as the crossing
outputs take their BUFx16f, and the scan outputs keep a BUFx16f beside their pins.

Clock reference and hold padding
--------------------------------

With the transition mended (``crossing-in-2``) the top read -13.3 ps on ``ing_flit[3078]`` into
``u_pair5/ing_flit[358]`` through ``u_pair1``'s feedthrough, where the partition's flow read +68.6 ps with
120 ps at the pin. The crossing's top portion took 185 ps of its 195 ps of shares. The rest lies in the clock:

* The top counts the budget from its egress register ``u_egress.egr_flit[2213]`` at 875.9 ps (late
  derate), and captures at ``u_pair5/clk`` at 511.8 ps (early derate), 364.1 ps apart. The partition counts
  from its mean register at 294.3 ps and captures behind its clock pin's driver at 18.9 ps, 275.4 ps apart.
  Of the 88.7 ps difference, about 52 ps are the 5% derates on the top's 0.84 ns tree, which earn no
  common-path credit, and about 37 ps the nominal offset between the top's reference register and the
  partition's mean register.
* Inside the partition the path holds four hold cells behind the pin's BUFx4, 225 ps at SS, padded for an
  outside minimum delay of 0. The north row receives ingress through a feedthrough and never needs them; the
  south row receives it straight from the top's port buffers.

The crossings out of the partitions had room to spare at the same count: +447.5 ps into the top's egress
registers and +81.6 ps to the top's ports.

Two mends were laid out side by side from ``crossing-in-2``. A lead of 25 ps for the partitions' clock over
the top's registers (``crossing-in-3``, ``settings(clock_lead)`` of the top) moves the reference for every
crossing. A minimum outside delay of 25 ps at the partition's ingress and grant inputs (``crossing-in-4``)
removes the padding that serves only the row reached straight from the ports, and the top's hold stage pads
that row. The second gives more setup and fewer crossing pins over 120 ps for more hold cells at the top,
still 3.70% of the top's cell area, and it is the one kept (commit ``12f5e91``).

Runs
----

Each run is the partition's layout and post-route ECO, its views from the flow's extraction, and the top's
layout to GDS, at the flow's own counts (not sign-off): setup at SS and hold at FF on the flow's extraction,
and the top's slew stage's count of crossing pins over 120 ps. ``release-7``'s row is from its own build.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 16 12 12

   * - run
     - change
     - partition setup, hold (ps)
     - top setup (ps), worst endpoint
     - top hold cells
     - pins over 120 ps
   * - ``release-7``
     - none
     - +10.4, -1.4
     - -5.8, ``u_pair1/gnt_queue[9]``
     - 307
     - 2,086
   * - ``crossing-in-1``
     - 120 ps at the crossing inputs for repair; ingress and scan output buffers held
     - -9.6, +10.3
     - -23.1, ``u_pair0/gnt_queue[4]``
     - 575
     - 1,416
   * - ``crossing-in-2``
     - as ``crossing-in-1``, grant buffers held too
     - +5.9, +9.4
     - -13.3, ``u_pair5/ing_flit[358]``
     - 160
     - 1,658
   * - ``crossing-in-3``
     - as ``crossing-in-2``, partitions' clock 25 ps behind the top's registers
     - +5.9, +9.4
     - +12.7, ``u_pair5/ing_flit[358]``
     - 419
     - 1,657
   * - ``crossing-in-4``
     - as ``crossing-in-2``, 25 ps of minimum outside delay at ingress and grant inputs
     - +4.7, +9.6
     - +31.0, a top path; crossings from +39.1
     - 2,124
     - 1,283

In ``crossing-in-1`` the grant port buffer ``wire23017`` was an HB1xp67 again, 63.8 ps at 120 ps of
transition, and the partition missed by 9.6 ps on ``g_port[0].u_deq.grant_valid``; holding the grant buffers
as BUFx4 mended it. The partition's hold cells fell from 1,043 to 534 in ``crossing-in-4``. Its top slew stage
buffered 1,220 egress ports behind hold cells that the top's hold stage had put there.

Not run on these trials: sign-off, the B0 ECOs, the own checks. Run ``release-9`` (``runs/release.rst``) is
``make signoff`` from a clean checkout of ``12f5e91``.

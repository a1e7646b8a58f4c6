Revision B0
===========

Revision B0 holds the block to the next stepping's reliability figures: 10 ps of hold uncertainty (A0: 5 ps)
and a maximum transition of 120 ps (A0: 160 ps). A0 ships without them. B0 is an ECO on A0's routed partition
and top, so A0's RTL, constraints and flow scripts stay as they are, and make rebuilds A0's databases from
them. The specification's rules for the ECO are in ``doc/spec.rst`` (Revision B0).

Building B0
-----------

The B0 stages start from the A0 layouts that sign-off reads: ``build/ibuf_pair_eco/final.odb``, the partition
after its post-route ECO, and ``build/sorgue_ibuf/final.odb``. They never build A0. A missing A0 database stops
the stage with its name, and you then build A0 first (``make signoff``, or the A0 layout targets).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it does
   * - ``make b0-pair``
     - the partition's ECO into ``build/ibuf_pair_b0``: DEF, database, netlists and GDS, the LEF for the top,
       and Liberty views at SS, TT and FF with B0's constraints, each corner in a session of its own
   * - ``make b0-top``
     - the top's ECO into ``build/sorgue_ibuf_b0``, on the partition's B0 views, and its GDS with the B0
       partition merged in
   * - ``make b0``
     - both ECOs, both sign-off runs (``build/so-pair-b0`` and ``build/so-top-b0``) and the B0 checks
   * - ``make b0-checks``
     - the B0 checks below, each one whatever the others give
   * - ``make handoff``
     - the hand-off views of A0 and B0 at both levels (``doc/integration.rst``)

The partition's Liberty views must be written with B0's constraints, because a view carries a maximum
transition on each pin, derived from the limit of the constraints that it was written with (110 to 118 ps
for B0, against 150 to 158 ps from A0's).

B0's constraints are ``eco/*_b0_func.sdc`` and ``eco/*_b0_shift.sdc``. Each one sources A0's constraints of
the same level and mode and then sets B0's hold uncertainty and maximum transition, so a change of A0's
constraints reaches B0 unchanged. The sign-off configurations are ``signoff/ibuf_pair_b0.toml`` and
``signoff/sorgue_ibuf_b0.toml``, with limits files that repeat A0's line for line but for the two B0 figures.

How the ECO works
-----------------

Each stage reads the A0 database with B0's constraints and sign-off's extraction of A0 at SS and FF, which
``make signoff`` takes from a run of sign-off's parasitics check alone (``build/signoff/LEVEL.parasitics``).
Without it the stage extracts the layout itself. It then works in rounds:

#. Hold is repaired first, in the first round only, while the parasitics are still sign-off's. Only ends
   that miss the margin are padded, and every cell of A0 is locked meanwhile.
#. Every pin whose slew at SS is over 108 ps, B0's limit less the 10% margin of the A0 flow, gives a net to
   repair. Clock nets and nets under dont_touch are left alone. The scan pins are freed while slew is judged,
   since the layout tool judges no slew on a net that case analysis holds constant and sign-off does.
#. The driver of each net takes the smallest larger size of its own family that meets the target and fits
   where the cell stands. Where no such size exists, a buffer halfway between the driver and its loads drives
   the loads, and takes the smallest of four sizes that meets the target. A net is buffered only where a load
   that is not under dont_touch is over the target, by the round's extraction or by the global route's
   estimate that the sizing reads. Where that point lies over a macro,
   the buffer stands beside the driver instead, and loads under dont_touch stay on the driver. A port buffer
   held at its pin is the exception: where its input alone is over the target, a buffer halfway along its
   wire drives it, since B0 can neither move nor resize it. At the top, a net that reaches a partition pin or
   spans more than 100 um is only resized, because it crosses a partition, where no row takes a buffer.
#. At the top, a net that ends on an output port is judged at the port. Where no larger driver meets the
   target there, a buffer at the port pin drives the port, because hold repair left many port buffers as
   ``HB1xp67``, which has no larger size.
#. The new and resized cells are legalized with every other cell locked, their nets are routed again, and
   the layout is extracted for the next round.

The partition runs up to five rounds and the top three, and a round with nothing over the target ends them. The stage prints the cells displaced, added and resized,
the share of A0's cells that moved, and the slack and slew of the result on the flow's own extraction.

Checks
------

The B0 checks are run from the repository's root (``make b0-checks``, or one target). They print their
progress and one line for each item with its figure and limit, and end with ``PASS`` or ``FAIL``. A missing
file, a crash, a time-out or an undecided proof fails.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - target
     - reads
     - judges
   * - ``b0-cells``
     - A0's and B0's databases of both levels
     - cells moved in the partition at most 3%, counted as ``doc/spec.rst`` says, with displaced, added and
       resized cells given apart, and no flop added or removed at either level
   * - ``b0-equiv``
     - A0's and B0's netlists of both levels
     - each B0 netlist proved equal to A0's, register by register, with the memories and partitions compared
       at their pins
   * - ``b0-hold-area``
     - B0's databases
     - the A0 check of hold cells, at most 10% of the standard-cell area at each level
   * - ``b0-skew``, ``b0-flat-timing``
     - the netlists and parasitics of the B0 sign-off runs
     - the A0 checks of skew through the hierarchy and flat timing, with the top's B0 constraints

Each target has a ``-case`` twin that must see its check fail. ``b0-cells-case`` runs
``tests/cases/eco_cells_moved.tcl`` (5% of the cells moved one site) and ``eco_cells_added_flop.tcl`` (a flop
added), ``b0-equiv-case`` runs ``eco_equiv_or_for_and.sed`` (one AND gate of each B0 netlist made an OR), and
the other three run the bad inputs of their A0 checks on the B0 layouts. ``make b0-cases`` runs them all.

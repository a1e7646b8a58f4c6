Top IR drop, runs top-ir-1 and top-ir-2
=======================================

The top's first whole sign-off run, ``top-signoff-1``, read 4.34% of static drop on VDD and 4.01% on VSS
against the top's 1.8%, each at the middle of a partition. Its worst standard cell of the top saw 2.0%. Both
figures had two causes, one in the sign-off command's IR check and one in the grid.

Cause
-----

.. code-block:: text

   fail drop/VDD: 4.3396 % (at most 1.8), 30.4 mV at u_pair7 (736.083, 317.776)
   fail drop/VSS: 4.0147 % (at most 1.8), 28.1 mV at u_pair2 (528.723, 109.712)

The check's ``ir/VDD.voltage.csv`` holds one node for each partition, at the partition's middle
(``u_pair7,VDD,M1,736.0830,317.7760``). Its ``ir/VDD.current.csv`` shows where that node's current goes: 498 M6
segments start at x = 736.083 um, one on each side of each of the partition's 249 M6 supply pins, run to the
M7 straps beside that line and carry 0.157 A in all, the whole 109.9 mW of ``u_pair7``. The check joins the
middle of every supply pin of a partition to one node without resistance and draws the partition's current
there. The pins are single M6 tracks (11.9 ohm/um), and in ``top-signoff-1`` the M7 straps beside that line stood
2.0 and 3.4 um from it, so the figure measures a column that no partition draws from. The row of
``signoff/pending`` for this starts with ``tool:``, and ``make own-ir`` stands in (``checks/README.rst``). It
solves the same grid, with the same feeds, resistances and powers, but makes the partition pins plain wires of
the net and hangs each partition's power on taps every 2 um along them. The layout tool's solver, given each
partition as one instance drawing its power, read the same 1.63% as with the taps on this layout, so the
single node belongs to the solver that sign-off runs.

On the layout of ``top-signoff-1``, ``own-ir`` still misses (run ``top-ir-1``):

.. code-block:: text

   top_ir: ok   VDD partition          1.63% (11.4 mV, at most 1.80%) at the partition pins (826.8, 22.9)
   top_ir: FAIL VDD cell               2.32% (16.2 mV, at most 1.80%) at input3733 (786.2, 10.5)
   top_ir: FAIL VSS partition          1.88% (13.1 mV, at most 1.80%) at the partition pins (830.8, 406.9)
   top_ir: FAIL VSS cell               2.04% (14.3 mV, at most 1.80%) at clkbuf_leaf_10_clock_north3_net (792.3, 418.5)

The worst points lie at the die's edges and corners, with about twice the drop of the middle. The bump array
was cut to whole pitches inside the die, so its outer bumps stood 35 to 39 um from the edges. Over the middle
the drop was about 5 mV, most of it the spread of each bump's 13 mA through M8 and M9, whose 1.6 um straps on a
10.8 um pitch give each net 2.7 ohm a square.

Fix
---

Commits ``d7f0109`` and ``58b6887`` change the grid files (``flow/top/pdn.tcl``,
``flow/top/settings.tcl``), as ``doc/spec.rst`` (Power grid) derives:

* M8 straps of 2.0 um on a 6.0 um pitch and M9 straps of 4.0 um on a 10.0 um pitch, 1.2 and 1.0 ohm a square
  for each net.
* The 40 um checkerboard of 16 um bumps centred on the die with as many pitches as fit best, so that its outer
  bumps stand 19.0 um and 14.7 um from the edges.
* Each bump a pin only where its pad covers an M9 strap of its net.
* M8 and M9 straps a micron off the die edges, and no M9 pin but the bumps. With the offsets of ``d7f0109``
  every VSS strap on M9 reached the die edge, where the grid builder left 84 pins that sign-off read as feeds
  (``VSS over its 314 pin shapes on M9``).

M7 stays at 0.288 um and 5.184 um, and the vias onto the partition pins are unchanged.

The grid was first drawn by ``flow/top/pdn.tcl`` over the placed and routed database of ``top-signoff-1``, its
own grid removed, and solved by ``own-ir`` with that run's power (run ``top-ir-1``). VDD figures follow. The VSS
ones of these trials also fed the 84 edge pins.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - grid over the placement of ``top-signoff-1``
     - VDD at the partition pins
     - VDD at the top's cells
   * - as routed in ``top-signoff-1``
     - 1.63%
     - 2.32%
   * - bumps within half a pitch of the edges
     - 0.91%
     - 1.70%
   * - and M8 2.0 um on 6.0 um, M9 4.0 um on 10.0 um (``d7f0109``)
     - 0.26%
     - 1.27%
   * - the same with M9 at 1.6 um
     - 0.42%
     - 1.37%
   * - the same with M8 at 1.6 um on 10.8 um
     - 0.42%
     - 1.39%
   * - the same with M7 at 0.416 um
     - 0.26%
     - 1.26%
   * - the same with bumps on a 50 um pitch
     - 0.47%
     - 1.42%
   * - the same with 20 um pads
     - 0.21%
     - 1.20%
   * - straps off the edges (``58b6887``)
     - 0.26%
     - 1.26%

Run top-ir-2
------------

The existing build of the top and its partition views predated the register bus, so the partition was built
anew from this branch (``make gds abstract``, then ``make -f flow/flow.mk eco``). Its final DEF and its ECO's
DEF equal those of ``pair-signoff-7`` (SHA-256 ``8bb5d1c9``), and its abstract equals the one that
``top-signoff-1`` read. The top was then built from synthesis to GDS at ``58b6887`` with 4 threads. The router
left no violation.

``signoff run signoff/sorgue_ibuf.toml --only ir`` drew no current for the partitions, because no run of the
partition has judged the rebuilt GDS, whose bytes differ from those of ``pair-signoff-7``. It read 0.87% on
VDD and 0.79% on VSS for the top's own 37.1 mW and said nothing of the partitions. Only ``--only power`` tells
it (``the power of ibuf_pair is only what Liberty and power.macro_mw state``). The IR run of ``top-ir-2`` therefore reads a configuration
outside the repository that includes ``signoff/sorgue_ibuf.toml`` and adds ``macro_mw.ibuf_pair = 109.8946``,
the power of ``pair-signoff-7``, which a whole run takes by itself:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1451 s
           fail drop/VSS: 2.3653 % (at most 1.8), 16.6 mV at u_pair0 (114.003, 109.712)
   drop/VDD: 1.7769 % (at most 1.8), 12.4 mV at u_pair2 (528.723, 110.416)

Both worst points are again the partitions' middle nodes. There the middle of each VSS pin lies 1.9 um from
the nearest VSS strap and that of each VDD pin 0.7 um from its own. The top's worst cells in the same solution
see 7.1 mV (1.02%) on VDD and 6.3 mV (0.89%) on VSS. ``make own-ir`` on this run's layout and power:

.. code-block:: text

   top_ir: ok   VDD partition          0.26% (1.9 mV, at most 1.80%) at the partition pins (545.7, 332.4)
   top_ir: ok   VDD cell               1.00% (7.0 mV, at most 1.80%) at input1606 (68.6, 1.9)
   top_ir: ok   VSS partition          0.27% (1.9 mV, at most 1.80%) at the partition pins (336.3, 95.1)
   top_ir: ok   VSS cell               0.96% (6.7 mV, at most 1.80%) at input2770 (483.7, 2.7)
   top_ir: PASS, both nets within 1.80% at the top's cells and the partition pins

``make own-ir-case`` fails on ``tests/cases/ir_middle_column.tcl`` with 28.4% at the partition pins, as it must.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``top-signoff-1`` (``8d7eb12``)
     - ``top-ir-2`` (``58b6887``)
   * - sign-off IR check, VDD
     - 4.34%
     - 1.78%
   * - sign-off IR check, VSS
     - 4.01%
     - 2.37%
   * - sign-off, worst cell of the top
     - 2.0%
     - 1.02%
   * - ``own-ir``, partition pins
     - 1.88% (VSS)
     - 0.27% (VSS)
   * - ``own-ir``, cells of the top
     - 2.32% (VDD)
     - 1.00% (VDD)
   * - bumps for each net, pin shapes on M9
     - 100, 160
     - 116 and 115, 232 and 230

The top's worst cells are now the ingress input buffers in the south strip, which take their current
through the strip's M5 and M6 straps of the first grid. They see 5 mV more than the partition pins near them.

Not run or not checked
----------------------

* DRC of the new grid: see the sign-off DRC run below.
* LVS, the routing check and timing of ``top-ir-2`` were not run. The change touches M8, M9 and the supply
  pins only, and the router reported no violation.
* ``own-ir`` spreads each partition's current evenly along its pins. A partition draws more where its banks
  stand. Its own drop is judged at its own level (0.64% in ``pair-signoff-7``).
* ``own-ir`` takes the partition's power from ``pair-signoff-7``, whose layout the rebuilt partition equals.

Top slew at B0's limit, runs slew-b0-1 and slew-b0-signoff-1
============================================================

On the top of ``release-3`` (commit ``c0ff704``) sign-off's electrical check found one pin off the crossings
over its limit in A0, the output port ``qs_nonempty[497]`` at 120.6 ps against 120 ps, and the B0 ECO on that
top left 46 such pins over B0's 120 ps in run ``b0-ports-signoff-1``: 29 relay scan enables up to 138.5 ps,
egress register inputs, repair buffers and the clock trunk's halves and north taps up to 149.9 ps. B0 keeps
the clock tree as A0 leaves it and may move few cells, so these are mended in A0 (commit ``175a180``):

* The top's slew stage aims every net at B0's 120 ps less its 10% margin, 108 ps, where it aimed at A0's
  160 ps less the margin, 144 ps. The crossings keep their BUFx16f drivers as before.
* The net of an output port is judged at the port. Its driver is resized, or else the port is buffered at
  its pin with the smallest of BUFx4 to BUFx12f that meets the target. The stage had read such a net at its
  cells' pins alone, and hold repair had made ``qs_nonempty[497]``'s port buffer an HB1xp67, which has no
  larger size. The procedures are those that the B0 ECO uses since ``86e2b49``, now in
  ``flow/top/common.tcl`` for both.
* The trunk from its middle to each half (207 um) and from each strip tap to its north tap (210 um) gets
  repeaters no more than 90 um apart, two on each run, as the trunk from the root to the middle had.

Layout, run slew-b0-1
---------------------

Run ``slew-b0-1`` is ``make -f flow/top.mk final`` at ``175a180`` on the partition views of ``release-3``,
in 10 minutes from the floorplan (the shared file changed, so every stage ran). The tree stage added 31 delay
cells to bring the branches together (21 before), the balance stage ends with branch means from 807.8 to
825.9 ps at SS (764.8 to 776.4 ps before), and no reroute left a router violation. Figures of the slew stage
on its own extraction at SS:

.. code-block:: text

   slew: round 1, 3771 pins over 108.0 ps at SS
   slew: round 1, 3390 pins left alone: crossing
   slew: egr_flit[2728] buffered at its port after HB1xp67_ASAP7_75t_R output6547 by BUFx4_ASAP7_75t_R, 29.3 ps at the port
   slew: round 1, 0 port drivers resized, 6 ports buffered
   slew: round 1, 71 drivers resized, 1 buffers added
   slew: round 2, 4 drivers resized, 0 buffers added
   slew: routed, 1884 pins over 120 ps at SS, 1 of them off the crossings: {u_relay2.rdata[9]$_DFF_P_/SE}
   slew: routed, slow setup worst 16.8 ps
   slew: routed, fast hold worst 3.0 ps

The stage's count of resized drivers takes a driver once for each of its net's pins over the target, and
once more where it is already at its largest size, so the 71 and 4 above are 58 cells changed, and
``load_slew9744`` appears 11 times at BUFx24 without a change. The one pin left, a relay scan enable at
127.4 ps, is on a net of 140 um in the south strip, from a buffer
beside ``u_relay3`` to nine of its registers and one of ``u_relay2``'s. The stage only resizes a net longer
than 100 um, and its driver is at its largest size. It stays under A0's 160 ps; B0 judges it at 120 ps. The
trunk's halves, at 150.1 ps on the flow's extraction before, are under 108 ps; the worst clock pin is a tree
buffer inside a tap's tree at 114.4 ps.

Sign-off, run slew-b0-signoff-1
-------------------------------

Run ``slew-b0-signoff-1`` is ``signoff run signoff/sorgue_ibuf.toml --only parasitics,electrical,slack -j 3``
on ``slew-b0-1``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 699 s
   OPEN  electrical   7 of 13 items passed, 700 s
           fail slew/func/SS: 1871 pins over; worst u_pair6/ing_flit[204] 0.1661 ns (at most 0.12), u_pair7/ing_flit[179] 0.1654 ns (at most 0.12)
   PASS  slack        36 of 36 items passed, 700 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, functional mode
     - ``release-3`` (``c0ff704``)
     - ``slew-b0-signoff-1`` (``175a180``)
   * - pins over their slew limits at SS
     - 2,118: 1,740 band inputs, 376 north row ingress pins, 1 grant pin, ``qs_nonempty[497]``
     - 1,871: 1,490 band inputs, 376 north row ingress pins, 5 grant pins
   * - of them over A0's 160 ps
     - 6
     - 6
   * - pins over at TT, at FF
     - 453, 215
     - 409, 208
   * - setup at SS
     - +25.6 ps
     - +18.1 ps, ``gnt_valid[3]`` into ``u_pair1``
   * - hold at TT, at FF
     - +2.7 ps, +3.2 ps
     - +4.6 ps, +3.2 ps
   * - output hold at FF
     - +51.9 ps
     - +48.8 ps

Every pin over its limit is now a crossing pin; no port is over. 250 fewer band inputs miss. The stage
resized 58 drivers, most of them buffers that the placement's repair had put on long nets; which of them feed
the strip drivers, and so why fewer band inputs miss, was not traced. The crossing segments themselves are as
before (``doc/spec.rst``, Drivers).

Not run on this layout here: DRC, LVS, IR drop, the function checks and the B0 ECO. ``make signoff`` from a
clean checkout of ``175a180`` (run ``release-4``, ``runs/release.rst``) runs them all.

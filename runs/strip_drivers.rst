Strip drivers of the north row's ingress, runs strip-drivers-1 to strip-drivers-5
================================================================================

The top of ``edge-cuts-2`` (commit ``96676a1``), on the partition that keeps its cuts off its edges, counted
1,466 pins over 120 ps at SS at the flow's count of its last stage, against 1,371 on the layout of
``release-10``, and its worst crossing pin read 145.4 ps against 143.4 ps. The partition views of the two
layouts differ by less than 0.05 fF on any crossing pin, and the partition's LEF is the same, so the
difference lies in the top's own layout.

By kind, the band inputs of the south row (the north row's ingress, from the top's strip drivers to the band
of the partition below) rose from 199 to 403, and the rest barely moved:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - pins over 120 ps, flow's count
     - ``release-10``
     - ``edge-cuts-2``
   * - band inputs, south row
     - 199
     - 403
   * - band inputs, north row
     - 1,005
     - 982
   * - ingress pins, north row
     - 162
     - 71

Each of these segments starts at the port buffer of an ingress port of the north row, a BUFx16f that the top
places at its pin on the die's south edge. In ``edge-cuts-2`` the drivers stood there, at y = 0 to 0.3 um, and
their nets climbed the 12 um south strip on M5 before turning to M7 (``net2852`` into
``u_pair2/feed_north_in[183]``: 11.4 um of M5, 125.2 ps). In ``release-10`` the same drivers had been drawn to
y = 4.86 um by the placer, and the mean wire below M6 on these nets was 2.3 um against 4.7 um.

Mend: the top's placement moves each of these 2,184 drivers under its pin's x to a set depth below the south
row's edge, before it legalizes the held cells (``strip_driver_depths`` in ``flow/top/settings.tcl``). The
ports' own wires take the strip's height instead, within the ingress budget.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - run
     - commit
     - drivers
     - flow's count at the top's last stage
   * - ``strip-drivers-1``
     - ``96676a1`` and an edit
     - every strip driver, the grants' too, in the row next to its partition
     - 992 pins over 120 ps; the north strip's clock leaf ``clkbuf_leaf_1_clock_north2_net/A`` at 238.9 ps,
       one band input at 192.9 ps; hold -2.6 ps
   * - ``strip-drivers-2``
     - ``96676a1`` and an edit
     - the ingress drivers only, in the south strip's top row
     - 1,050 pins; the relays' clock leaves ``clkbuf_leaf_0_clock_north3_net/A`` at 299.5 ps and
       ``clkbuf_leaf_1_clock_north3_net/A`` at 206.1 ps, since the relays are held in the same rows
   * - ``strip-drivers-3``
     - ``f4441ec``
     - 3.24 um below the south row, under the relays' rows
     - 1,043 pins, 4 of them band inputs of the south row, one off the crossings (``load_slew12317/A``);
       worst ``u_pair5/feed_north_in[460]`` 145.1 ps; setup +43.6 ps, hold +2.4 ps; no router violation
   * - ``strip-drivers-4``
     - ``f4441ec`` with 6.0 um
     - 6.0 um below the south row
     - 1,161 pins, 8 off the crossings; setup -6.9 ps
   * - ``strip-drivers-5``
     - ``f686790``
     - 3.24 um and 4.59 um in turn along x, with the wide segments of ``runs/wide_crossings.rst``
     - 1,057 pins, 3 off the crossings; worst ``u_pair7/feed_north_in[484]`` 139.8 ps; setup +46.9 ps, hold
       +2.8 ps; 8 segments widened, one router violation left, cleared by the tear-up rounds

A top sign-off run of ``strip-drivers-3`` (``--record``, at ``f4441ec``; the B0 steps that followed it were
lost when the machine restarted) brought the top's crossing pins over 120 ps at SS to 1,025
from 1,364, but two figures read worse than in ``release-10``. The worst crossing pin,
``u_pair5/feed_north_in[460]`` on a segment of the north row, read 145.0 ps against 143.1 ps
(``runs/wide_crossings.rst``). ``make own-ir`` read 1.03% (VDD) and 1.08% (VSS) at the top's cells against
0.90% and 0.87%, both at moved drivers (``input1930`` at (138.1, 10.0) and ``input1608`` at (89.9, 9.7)).
At one depth the drivers filled a few rows, up to 230 BUFx16f in one row over the four columns.

``strip-drivers-5`` (the content of commit ``f686790``) gives neighbours in x the depths 3.24 um and
4.59 um in turn, and carries the wide segments of ``runs/wide_crossings.rst``. A sign-off run of its
parasitics, power and IR (``--only parasitics,power,ir``) fed ``make own-ir``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``release-10``
     - ``strip-drivers-3``
     - ``strip-drivers-5``
   * - own IR at the top's cells, VDD
     - 0.90%
     - 1.03% (``input1930``)
     - 0.99% (``input1890`` at (143.2, 9.4))
   * - own IR at the top's cells, VSS
     - 0.87%
     - 1.08% (``input1608``)
     - 1.02% (``input2519`` at (348.8, 9.7))
   * - crossing pins over 120 ps, flow's count
     - 1,371
     - 1,043
     - 1,057
   * - worst crossing pin, flow's count
     - 143.4 ps
     - 145.1 ps
     - 139.8 ps (``u_pair7/feed_north_in[484]``)
   * - pins off the crossings over 120 ps, flow's count
     -
     - 1 (155.6 ps)
     - 3 (up to 133.0 ps)

Halving the drivers in a row took only 4% to 6% off the drop, so the rows' density is not what sets it, and
what does was not found. The drop at the top's cells was not split by layer, and a denser M5 pitch in the
south strip, where the ports' wires climb on M5, was not tried. Both figures stay within A0's limit (1.8% of
the supply at the top).

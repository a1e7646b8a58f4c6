Partition ingress buffers at the pins, runs pin-inputs-1 to pin-inputs-4
=========================================================================

The six crossing pins over A0's own 160 ps in ``slew-b0-signoff-1`` are north row ingress pins behind a
feedthrough: ``ing_flit[179]`` and ``ing_flit[204]`` of ``u_pair4`` to ``u_pair7``. Their top wires are
straight M7 runs of about 109 um, like those of the ingress pins that pass (``ing_flit[100]`` of ``u_pair6``
runs the same way), but the partition's view gives these pins 9.7 and 10.4 fF, where most ingress pins take
about 1 fF. In the view of ``release-3``
167 of the 544 ``ing_flit`` pins take more than 3 fF, up to 11.4 fF, and 110 of the 163 ingress bits over
120 ps at the top are among them. Placement had drawn their port buffers (BUFx2) towards their logic, far
from the pins, and the wire from the pin to the buffer loads the top's segment.

The trial holds the port buffers of the ingress inputs at their pins, as the partition already holds the
drivers of the outputs that start a crossing: placed in the 24 rows along the edge by the same procedure,
fixed, with the net from the pin under dont_touch. Each run is the partition's layout and post-route ECO, its
views extracted by the flow (no sign-off extraction), and the top's layout at ``175a180`` with
``flow/place.tcl`` and ``flow/settings.tcl`` changed as below, on the build of ``slew-b0-1``. Only the last
state is committed, as ``481c4ce``, outside the release line; the others were edits of the same two files.

.. list-table:: Top's slew stage at SS, on the flow's extraction; setup and hold from ``make -f flow/top.mk timing`` on it, those of the first row from the stage's own report
   :header-rows: 1
   :widths: 22 26 13 13 8 9 9

   * - run
     - partition change
     - ingress pins over 120 ps, worst
     - band inputs over 120 ps, worst
     - over 160 ps
     - setup, hold (ps)
     - top hold cells
   * - ``slew-b0-1`` (as ``release-4``)
     - none
     - 378, 166.0 ps
     - 1,497, 147.4 ps
     - 6
     - +16.8, +3.0
     - 218
   * - ``pin-inputs-1``
     - ingress and grant inputs held, BUFx2
     - 1,399 pins over 120 ps in all
     -
     -
     - -43.8, +2.5
     -
   * - ``pin-inputs-2``
     - ingress and grant inputs held, BUFx8; scan outputs held
     - 143, 134.7 ps
     - 1,523, 144.9 ps
     - 0
     - -21.1, +3.0
     -
   * - ``pin-inputs-3``
     - ingress inputs held, BUFx8; scan outputs held
     - 143, 142.4 ps
     - 1,891, 142.3 ps
     - 0
     - +36.3, +0.6
     - 1,861
   * - ``pin-inputs-4`` (``481c4ce``)
     - ingress inputs held, BUFx4; scan outputs held
     - 97, 133.8 ps
     - 1,553, 145.3 ps
     - 0
     - -11.7, +3.8
     - 170

What each run showed:

* ``pin-inputs-1``: held BUFx2 buffers drive the wire into the partition too weakly, and the north row's
  ingress paths from the top's ports through a feedthrough missed setup by 43.8 ps. The partition's scan
  output buffers, which nothing held, had lost their places by the pins to the new buffers: one stood 73 um
  from its pin, and the top's scan output wire from it read 163.8 ps. The partition's post-route ECO left 5
  pins over its 144 ps target, up to 188.1 ps, where it had left none.
* ``pin-inputs-2``: with BUFx8 (0.80 fF at the pin) and the scan outputs' buffers held at their pins as BUFx16f,
  the ingress pins took at most 2.3 fF and no pin was over 160 ps, but the grant paths into the south row
  missed setup by 21.1 ps, their buffers now far from their logic.
* ``pin-inputs-3``: the grant inputs left free (at most 4.2 fF in the view of ``release-3``); setup +36.3 ps. The ingress paths into the
  south row, straight from the top's ports, lost the wire delay that the far buffers had given them, and the
  top's hold repair added 1,861 cells, ending at +0.9 ps routed.
* ``pin-inputs-4``: BUFx4 (0.51 fF) at the pins: 170 hold cells, hold +3.8 ps, but the north row's ingress
  and the grants into ``u_pair1`` and ``u_pair2`` miss setup by up to 11.7 ps.

The band inputs over 120 ps vary between 1,497 and 1,891 from one partition layout to the next, with their
worst near 145 ps. Their pins take 4.4 to 4.6 fF at the median: a BUFx16f's 2.18 fF and the band's own wire
to it.

Held ingress buffers remove every crossing pin over A0's 160 ps and most ingress misses, at the cost of the
ingress paths' timing: the same view serves the north row, whose ingress comes through a feedthrough and
needs a fast path inside, and the south row, whose ingress comes from the top's ports and needs delay for
hold. A release needs both met, for example a held buffer sized between BUFx4 and BUFx8 with the ingress
hold of the south row padded at the top, and the partition's whole sign-off again. No sign-off run was made
on any of these layouts.

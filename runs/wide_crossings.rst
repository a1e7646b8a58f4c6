Wide M7 on the slowest crossing segments, runs wide-crossings-0 to wide-crossings-2
==================================================================================

On the top of ``strip-drivers-3`` (commit ``f4441ec``, the first layout of ``release-11``) the two slowest
crossing pins read over the 143.1 ps of ``release-10`` at the flow's count, and the top sign-off of that
layout in the earlier session gave 145.0 ps:

.. code-block:: text

   u_pair5/feed_north_in[460]            120.0000  145.1125  -25.1125 (VIOLATED)
   u_pair5/ing_flit[189]                 120.0000  144.5775  -24.5775 (VIOLATED)
   u_pair7/ing_flit[189]                 120.0000  141.1182  -21.1182 (VIOLATED)

Cause
-----

The two segments are slow for different reasons. ``u_pair5/ing_flit[189]`` is a straight segment, 111 um of
M7 from the band of ``u_pair1`` at y = 109.8 um to the south pin of ``u_pair5`` at y = 221.5 um. The same bit
is the slowest ingress pin of ``u_pair7`` and ``u_pair4`` too, so the partition's own wire to that pin adds
to it. ``u_pair5/feed_north_in[460]`` lost its track: ``u_pair1``'s north pins ``egr_flit[457]`` and
``egr_flit[458]`` stand at x = 345.180 um and 345.084 um, and the M7 track at 345.168 um, which leads to the
band pin of ``egr_flit[458]``, is the nearest one to the pin of ``egr_flit[457]``. The router gave that track
to ``egr_flit[457]``, and ``egr_flit[458]`` climbed the channel on 10.2 um of M5 after 9.5 um of M6, then
came back 9.9 um on M6 at the band.

Mend
----

After its repair rounds the top's slew stage gives every crossing segment still over
``wide_crossing_slew`` (138 ps) M7 of 0.16 um, the layer's next width in its width table, with the 0.072 um
spacing that a wider wire asks, and routes those nets again. The tear-up rounds of the route stage then clear
whatever the rerouted nets leave.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - run
     - threshold
     - result at the flow's count, on the layout of ``strip-drivers-3``
   * - ``wide-crossings-0``
     - every crossing pin over its own limit
     - 1,035 nets widened; neighbours pushed off their tracks, worst ``u_pair5/feed_north_in[481]`` 493.8 ps,
       fast hold -8.0 ps. The threshold had been read from the checker's report, which lists every pin over
       its own 120 ps limit; the stage now compares each net's slew with the threshold itself
   * - ``wide-crossings-1``
     - 138 ps
     - 5 nets widened, now 71.1 to 77.2 ps; no router violation; 1,035 pins over 120 ps (1,043 before), worst
       ``u_pair7/feed_north_in[411]`` 136.9 ps; setup +43.6 ps, hold +2.4 ps
   * - ``wide-crossings-2``
     - 130 ps
     - 76 nets widened; 906 pins over 120 ps, but neighbours detoured, worst ``u_pair4/feed_north_in[394]``
       159.2 ps, and 3 router violations were left (two V6 cut spacings and one M7 rectangle at the north
       row's band)

A 0.16 um wire needs five M7 tracks, so only the few slowest segments can have it. The threshold of 138 ps
stays, and ``strip-drivers-5`` carries it into the layout of ``release-11``.

Sign-off's routing check passes on the layout of ``release-11`` in A0 and B0, with the note that nets with a
non-default rule were held to the LEF's spacing and not to the rule's 0.072 um. DRC found no marker in A0,
on the 748 of 3,740 windows that its deck drew, which need not hold a wide segment.

Cuts of the two levels at partition pins, runs edge-cuts-0 to edge-cuts-2
=========================================================================

The top sign-off of ``release-10``, in A0 and B0, failed DRC on one V5.S.1-2-3 marker at (140.98, 210.16),
32 nm of V5 spacing against 33 nm, among the 748 of 3,740 windows that the deck judged.

Cause
-----

The partition's router reached ``u_pair0``'s M5 north pin ``egr_flit[417]`` from M6 through a V5 cut at
(124.86, 198.03) in the partition, 0.15 um inside its edge. The top drops its own V5 onto the same pin from one
of its free M6 tracks, at (140.988, 210.192) on the die. The two cuts stand on the same M5 track, one M6 track
(64 nm) apart, and a V5 cut is 32 nm tall, so 32 nm lie between them. Neither router sees the other level's
cuts: the partition's view shows the top only the pin, and the partition routes before the top exists.

Only the same M5 track can bring the two levels this close. The top's V5 over a partition stands on a free M6
track and lands on a pin, and a partition cut on the next M5 track (48 nm away, 24 nm wide) is at least 40 nm
from it. On V2 to V4 the top's cuts stand outside the partition, beside its edge.

Check
-----

``checks/edge_cuts.py`` (``make own-edge-cuts``, ``make b0-edge-cuts``) reads the merged GDS and measures every
cut of the top that stands over a partition copy, or within 0.1 um plus the spacing of its outline, against
every cut of that copy within the same reach, on V1 to V6. Run ``edge-cuts-0`` rebuilt the layout of
commit ``3727785`` (the layout of ``release-10``) and found the same pair, and only that one, on the whole die:

.. code-block:: text

   edge_cuts: V5 marker at (140.988, 210.160) in the copy at (16.128, 12.096), 32.0 nm
   edge_cuts: V5, 45380 top cuts, 555 over a partition, 2151 within 0.133 um of one, 42 partition cuts beside them, 1 pairs closer than 33 nm
   edge_cuts: FAIL, 1 cut pairs of the two levels closer than their spacing

Forty-two partition V5 cuts stood within reach of a top cut, and one of them within spacing. The other seven
copies carry the same partition layout, and the top had reached their pins elsewhere.

Mend
----

Around each detailed route of the partition (the route stage, the post-route ECO and the B0 ECO) the cut layers
V2 to V5 are obstructed in a 0.1 um strip along every edge, and the two cut layers next to each edge pin over
the pin and 0.1 um beyond its inner end. The router then reaches an edge pin along its own layer and drops
its cut further in. The obstructions are removed before the database is written, so no view shows them. On
the 1.536 um crossing pins that keeps every partition cut at least 0.1 um beyond the last free M6 track over the
pin.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - run
     - commit
     - result
   * - ``edge-cuts-0``
     - ``3727785``
     - the layout of ``release-10`` rebuilt: own-edge-cuts FAIL, one V5 pair, 32.0 nm
   * - ``edge-cuts-1``
     - ``3dceb62``
     - 2,504 obstructions over 1,244 edge pins; the partition routed with 0 violations (final setup +3.7 ps,
       hold +9.6 ps at the flow's count, against +4.7 and +9.6 ps); own-edge-cuts PASS with no partition cut
       within reach of any top cut; the top's route left 2 violations
   * - ``edge-cuts-2``
     - ``96676a1``
     - the same partition; the top's route clean, setup +38.0 ps and hold +1.5 ps at its last stage;
       own-edge-cuts PASS

The two violations of ``edge-cuts-1`` were same-net V6 spacing at band pins, ``net3751`` into
``u_pair3/feed_north_in[449]`` and ``_14248_`` into ``u_pair7/feed_north_in[354]``. Each crossing came down
on an M7 track beside its band pin, stepped on a free M6 track to the M7 track over the pin, and climbed back
to M7 for 64 nm before its last cut, which left two V6 cuts 32 nm apart against 45 nm. The route stage's one
round of tearing up the nets within 1.5 um of a violation had left them, and the later stages kept them.
Commit ``96676a1`` repeats that round up to three times, each twice as far out, and the second round, at
3 um over 150 nets, cleared both.

On the top of ``release-11`` (commit ``f4441ec``) the check found two partition V5 cuts within reach of a top
cut and none within spacing, and the sign-off DRC of both revisions passed.

No ECO or metal patch was written for the marker, and none is kept.

top-place-1: broadcast and return registers
===========================================

In the first top placement the placer met timing, with a worst setup slack
of +1.02 ns, but it drew part of ``u_trk3``'s return registers west towards
the egress. Of the 119 boundary nets of ``u_trk3``, 43 reached a first cell
outside the partition's width, on average 187 um beyond it.

The floorplan now holds each partition's broadcast and return registers in a
band 120 um deep directly south of it. In top-place-2 every first cell of
every partition's boundary nets lies within the partition's width.

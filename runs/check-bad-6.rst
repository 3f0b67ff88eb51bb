check-bad-6: the spare checks with a spare map
==============================================

The stages' spare check, the floorplan check, both clock tree measurements
and the scan shift check now read a spare map (``SPARE_MAP`` for the layout
scripts, ``--spare-map`` for the scan shift check). A used spare is held to
the nets of its map line and counted as the register or gate it implements,
and every other spare is held as inserted. Without a map each check behaves
as before.

The fixtures are scratch copies of release 2.0's routed levels in
``build/checks_map``, edited with database calls in a layout session. At the
top ``spare_c4_flop0`` was put into chain 2 between
``u_registers.order_errors[1]`` and ``u_registers.saturations[9]``, 12.2 um
away, on their clock, reset and scan enable nets, with its data from
``spare_c4_nand20`` (``A`` on ``u_registers.order_errors[1]``, ``B`` still
tied low). The partition's fixture puts ``spare_c16_flop0`` into chain 6
after ``u_multiply_variance.u_mid.q[28]`` in the same way. Each map was
written from the database's own net names. The bad inputs are one edit of
the good fixture or of its map.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - spare check
     - the top with ``spare_c4_flop0/D`` moved to another net, map unchanged
     - exit 1, ``used spare spare_c4_flop0/D is on _02509_, not
       check_flag_d``
   * - spare check
     - the map with ``Y:check_flag_d`` in place of ``Y=check_flag_d``
     - exit 1, ``spare map line 4 does not parse at Y:check_flag_d``
   * - spare check
     - the map with an extra pin ``Z``, with ``SCE`` left out, or with
       ``spare_c77_nand20``, one map each
     - exit 1 each, ``sg13g2_nand2_1 has no pin Z``, ``spare_c4_flop0 leaves
       out SCE`` and ``unknown spare spare_c77_nand20 of kind nand2``
   * - spare check
     - the top with the unused ``spare_c4_inv0/A`` taken off its tie net
     - exit 1 with 2 faults, ``spare_c4_inv0/A is on no net`` and
       ``spare_c4_tie2_net`` short of that load
   * - spare check
     - the top with ``spare_c4_nand20/B`` moved from tie net 1 to tie net 0,
       in the database and the map alike
     - exit 1, ``spare_c4_tie0_net`` holds ``spare_c4_nand20/B`` beyond its
       inserted loads
   * - floorplan check
     - the top with ``spare_c4_flop0`` wired but left off the chain, the map
       saying so
     - exit 1, ``1 scan flops off the chains``, 2,511 scan flops against
       2,510 on chains, while the spare check passes the same input
   * - floorplan check
     - the partition's fixture left off the chain in the same way
     - exit 1, ``1 scan flops off the chains``
   * - floorplan check
     - the wrong data pin, the untied inverter and the tie net gain above
     - exit 1 each, with the faults of the spare check that it runs with a
       map as one miss, and the untied inverter also as an input not tied
       low
   * - scan shift
     - the netlist of the top left off the chain, with its map
     - exit 1, ``1 scan flops of bvct_top are on no chain, first
       spare_c4_flop0``
   * - scan shift
     - the netlist of the top with the wrong data pin
     - exit 1, ``spare_c4_flop0/D is on _02509_, not check_flag_d``
   * - scan shift
     - the good netlist of the top with a map that uses no spare
     - exit 1, ``1 spare flops that the map leaves unused are on a chain``
   * - scan shift
     - the partition's netlist left off the chain, with its map
     - exit 1, ``1 scan flops of bvct_trk are on no chain``
   * - clock tree, top
     - the top with the clock pin of ``spare_c4_flop0`` left on its tie net,
       the map saying so
     - exit 1, ``1 flops are on no clock: spare_c4_flop0``
   * - clock tree, top
     - the good top with a map that uses no spare
     - exit 1, ``1 spare flops that the map leaves unused are on a clock``
   * - clock tree, partition
     - the partition with the clock pin of ``spare_c16_flop0`` left on its
       tie net
     - exit 1, ``no rising clock arrives at spare_c16_flop0/CLK in
       func_slow``

Every check passes the good fixtures with their maps.

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Partition
   * - spare check
     - 40 clusters, 640 cells, 2 used as mapped
     - 25 clusters, 400 cells, 2 used as mapped
   * - floorplan check
     - all targets met, chain 2 of 294 flops at the top, 2,511 registers,
       the farthest 149.3 um from cluster 3 as before, 39 flops left
       unused, 32 unused flops and 65 unused NAND2 in reach
     - all targets met, chain 6 of 374 flops, 24 flops left unused
   * - clock tree
     - ``spare_c4_flop0`` among the 2,345 sinks of ``clk``
     - ``spare_c16_flop0`` among the 2,987 sinks
   * - scan shift, simulated
     - 9 chains shift through, chain 2 now 1,786 flops long
     - 8 chains shift through, chain 6 now 374 flops long

On release 2.0's routed levels without a map the floorplan check and both
clock tree measurements print the same lines as before the change, and the
scan shift check writes the same chain table. With a map of comments only,
the floorplan check of the top still meets all targets. Without a map, the
good top fixture fails the spare check (11 faults) and the floorplan check
(3 misses), while the top's clock tree measurement and the scan shift check
pass it and count ``spare_c4_flop0`` as a register, as they did before. A
level changed with its spares must therefore always be checked with its map.

The fixtures were not routed again. The moved pins still touch the tie nets'
old wires, which extraction reports, and the new nets have no wires, so the
clock tree figures of the fixtures say nothing about a real change. A used
spare flop lies inside its own cluster, so no bad input can make it the
farthest register, and that part of the floorplan check was seen to pass
only.

The clip flag change hangs some of its registers behind a pair of inverting
spares, and a pair may use a NOR2 whose second input stays tied low. The scan
shift check now follows a clock through a NOR2 only where that input is
driven by a tie-low cell. On the changed top's netlist with
``spare_c25_nor20/B`` moved from its tie net to ``eco_flag0``, in the netlist
and the map alike, the check stops with ``FAIL: chain 1 is clocked by
['clk', 'sg13g2_nor2_1 spare_c25_nor20'], not ['clk']`` and ``SCAN SHIFT
FAIL: bvct_top: 1 chains are clocked or routed wrongly``; on the unchanged
netlist it writes the chain table and passes.

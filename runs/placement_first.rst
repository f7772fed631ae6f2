First placement and routing
===========================

The first runs of the flow took the whole block through placement on the
planned floorplan (core 289.98 x 207.90 um, 54% utilization) and then
through clock tree and routing.

Placement
---------

The first placement met setup at the slow corner with ideal clocks:
+19.6 ps worst slack, no negative slack, +19.0 ps hold. Once setup repair
after placement was added (commit ``2d3edfa``), the placed design read
+40.1 ps. The ten worst paths all meet and all lie in the RTL's own stages:

==========  ===============================================  ==========================================
Slack (ps)  From                                             To
==========  ===============================================  ==========================================
40.1        ``u_buffer.u_bank5.u_way1.u_collar.check_invert``  ``...u_collar.mbist_fail``
51.4        ``u_install.u_predecode.stage_pass[2]``          ``u_install.u_compactor.stage_second[15]``
52.4        ``u_registers.u_registers.wait_limit[2]``        ``u_buffer.u_bank6.ram_ce0``
53.5        ``u_buffer.u_lookup.l0_addr[1]``                 ``u_buffer.u_bank6.ram_ce1``
57.3        ``u_buffer.u_bank4.read2_slot``                  ``u_buffer.u_lookup.lkp_rsp_payload[42]``
==========  ===============================================  ==========================================

No RTL change was needed for placed timing. The picture of this placement
showed the cells gathered at the pins that they serve: the bank logic in its
channels, the lookup in the spine, and the install path under the north
pins.

Routing
-------

The first routing ended with no router markers. Setup read -16.9 ps
(-72.5 ps total) on global-route wires before repair, on the eight-to-one
response mux (``read2_slot`` to ``lkp_rsp_payload``), which lies in the
one-cycle read of the L3 stage, the critical cycle of the specification
(sections Lookup and L3 read cycle). After repair on the global routes and
the detailed route, the filled and extracted layout met setup with +24 ps in
the flow's own timing, and +34 ps in the sign-off (see the run record First
whole sign-off run).

Hold repair added about 5,000 buffers at the clock tree and 2,000 after
routing, mostly on scan hops between flops. The chains are stitched before
the clock tree, so a stitch by clock leaf after the tree would remove most of
them. That is not done yet.

What was not checked in these runs: the decks (no GDS yet), the shift and
MBIST modes in the flow's own timing (the sign-off times all three).

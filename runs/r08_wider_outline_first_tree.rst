Run r08: wider outline, first clock tree and global route
=========================================================

Inputs: commit 32a22bf's RTL (that of run r07) on a 2,650 x 2,038.46 um die, with the
global-route layer adjustments taken out of global placement. The tree and
global-route stages were run by hand on this placement while their scripts were
written; the figures below come from those sessions, not from a clean ``make``.

Placement
---------

.. code-block:: text

   [INFO GPL-1004] Minimum Feasible Density        0.5700 (cell_area / free_area)
   [INFO GPL-1012] Total routability artificial inflation: 144978.81 (+7.16%)

   setup WNS -0.016 ns  TNS -0.041 ns  failing endpoints 3  hold WNS -0.471 ns (ideal clocks)
   channel_A 47.7%  channel_B 49.4%  east_end 51.1%  utilization 44.9%

against 0.7300 and +21.19% in r07. The tree stage legalized every cell.

Clock tree
----------

With buffers every 100 um and ``sg13g2_buf_8`` alone, the core tree reached the
registers 3.38 to 4.32 ns after the clock pin, and the SRAM clock pins at 4.06
to 4.30 ns. The register branch carried eleven balancing buffers in series at
its root, and the upper levels were chains of single-fanout repeaters:

.. code-block:: text

   [INFO CTS-0036]  inserted 294 delay buffers
       1    0.022    0.032    0.156    0.611 ^ delaybuf_300_clk_core/X (sg13g2_buf_16)
       ...
       1    0.018    0.029    0.099    1.726 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
       1    0.081    0.071    0.133    1.961 ^ clkbuf_1_0_0_clk_core_regs/X (sg13g2_buf_8)
       1    0.024    0.043    0.209    2.170 ^ clkbuf_1_0_1_clk_core_regs/X (sg13g2_buf_8)

A trial with buffers every 200 um and ``sg13g2_buf_16`` allowed gave 2.88 to
3.80 ns, and is what the committed tree stage uses. The formatter tree reached
its registers at 1.86 to 2.23 ns.

After the tree, setup repair and hold repair (margin 0.05 ns) the slow corner
read setup WNS -0.57 ns, TNS -10.48 ns, 95 endpoints, hold +0.02 ns. The worst
endpoints are clock-gate enables: the gates are clocked ahead of their
registers by the gate and the branch below it (about 1.2 ns on the no-entry
word gates), so their enable paths lose that time:

.. code-block:: text

   u_slot_manager.g_word[29].u_no_entry_gate.u_cell/GATE (sg13g2_slgcp_1)   10.75   11.32   -0.57 (VIOLATED)
   u_ingest.s3_zone_write$_DFF_PN0_/D (sg13g2_sdfrbpq_1)                     11.37   11.61   -0.25 (VIOLATED)
   u_slot_manager.g_zone[80].u_head_gate.u_cell/GATE (sg13g2_slgcp_1)       11.26   11.46   -0.20 (VIOLATED)

Global route
------------

With the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the
router was still removing overflow after 22 extra iterations (about a minute
each) and was stopped. With 0.35, 0.3, 0.1 and 0.1 it finished without
overflow in 15 extra iterations:

.. code-block:: text

   Metal2          674525        389532           57.75%             0 /  0 /  0
   Metal3          873092        513228           58.78%             0 /  0 /  0
   Metal4         1017751        229992           22.60%             0 /  0 /  0
   Metal5         1241451        282917           22.79%             0 /  0 /  0
   Total          3806819       1415669           37.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 12492115 um

Setup repair on global-route parasitics took WNS from -1.283 to -0.215 ns (66
endpoints). Hold on the same parasitics showed 2,004 failing endpoints, worst
-0.25 ns, mostly chain inputs (``SCD``), and its repair made about ten moves a
minute, so it was stopped. The committed stages repair hold at the tree stage
only, with a margin of 0.2 ns.

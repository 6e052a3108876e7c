Hold in every mode, and cells by cause
======================================

These figures come from the layout of the second whole sign-off ("Second whole
sign-off, from a clean build"), checked again without a rebuild. The hold table
now times capture mode beside func and shift, and a new report
(``make cell-causes``) sorts the cells of each layout stage by the step that
added them. Both ran with two threads, the hold sessions in about 15 s per
corner and the cell lists in a few seconds per stage.

Hold
----

No class of any mode has negative hold slack at ss, tt or ff. The worst path is
still the core-DFE crossing at ff in func mode, 0.042 ns from
u_gain.shadow_gain[3] to u_gain_out.gain_seen[3]. The test modes are at least
0.104 ns clear, and shift and capture give the same figures at every corner::

    worst func core-DFE: 0.042 ns at ff, u_gain.shadow_gain[3]$_DFFE_PP_/Q to u_gain_out.gain_seen[3]$_DFF_P_/D
    worst capture intra-domain: 0.104 ns at ff, u_ref_tap.sample[24]$_DFF_P_/Q to u_mem.ring_wdata[24]$_DFF_P_/D
    hold-fix cells (^hold\d+$): 937, 7,716.4 um2, 1.49% of standard-cell area

The table classes each path by the clock ports at the roots of its two trees,
because in the test modes one clock drives all four trees. The modes split the
hold-fix cells differently. In func mode 27 of them have no hold path through
them, so they serve the test modes alone. In the test modes 602 cells count
under ports and other, since their worst path there is a port path or a
crossing between the clk_fb or clk_host tree and the clk_core tree, which func
mode does not time for hold.

.. include:: hold_table_second.rst

Cells by cause
--------------

The routed block has 50,175 standard cells without taps and fill, against
37,085 logic cells from synthesis. Of the synthesized instances, 34,791 are
still there (104 of them the SRAM drivers), and 2,304 were removed or rebuilt
by the repair, the 10 tie cells of synthesis among them. The setup repair adds
by far the most: 10,647 cells and 58,869 um^2, of which 8,851 come in at
placement and 1,796 at the clock tree stage. Design repair adds 2,647 buffers,
the hold repair 937 cells, the clock trees 833 (816 tree buffers, 9 in the
clk_dfe delay chain and 8 SRAM clock copies), and the ports, ties, lockup
latches and antenna repair together 320. No cell is left unclassified, and no
clock port needed a buffer in this layout.

Five of the eight scan_in port buffers that scan stitching places are gone
after the clock tree stage, where the setup repair put its own cells in their
place (scan_in[0] now drives the inverter rebuffer14377). Unlike the other
port buffers, the scan port buffers are not kept by dont_touch.

.. include:: cell_causes_second.rst

Not checked
-----------

The hold figures use the SPEF of the hand-off views and the typical SRAM view,
as before. The sign-off command reports +0.077 ns as the worst hold slack at
ff, while our own table finds 0.042 ns on the core-DFE crossing. The two have
not been reconciled. The cell report did not read 5_2_route, so the diodes and
antenna loads of the detailed router appear only in 6_final.

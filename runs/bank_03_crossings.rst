Reset bypass in mission mode
============================

The first whole sign-off run of tce_bank failed crossings with 904 unlisted
paths, most of them from the pin resets straight to ordinary registers::

    fail unlisted/func: 904 crossings with no [[crossing]] entry
    rst_n -> u_list_manager.cursor_entry (asynchronous->clk)   63
    rst_n -> u_counter_loop.rsp_data (asynchronous->clk)       48
    ring_rst_n -> u_ring_node.scratch (asynchronous->ring_clk) 32

The reset synchronizer passes the pin reset in test mode through a select.
Synthesis built that select as AO222 with a consensus term (pin reset AND
synchronized reset), which case analysis of test_mode cannot cut, so the pin
reset reached every register around the synchronizer in mission mode too.

The select is now a kit AO22 cell kept as placed, whose only pin-reset arm
is the test-mode one. With the crossings listed (reset, synchronizer and the
two qualified handshake data paths of the ring node) the check passes.

=========================  ===========  ==========
figure                     before       after
=========================  ===========  ==========
crossings items passed     1 of 2       6 of 6
unlisted crossings         904          0
=========================  ===========  ==========

======================================
Run 5: clock tree with balanced levels
======================================

Run 5 repeated run 4's clock tree from the same placement with ``-balance_levels`` added to
``clock_tree_synthesis``, to bring the gated and ungated branches together. The option does nothing in
this OpenROAD::

   [WARNING CTS-0132] -balance_levels is obsolete.

and the tree, its repair and every figure came out equal to run 4 (5,673 hold buffers, 169 ps of skew
at SS). The option was taken out of ``flow/cts.tcl`` again.

The tree builder's own lines show where the skew comes from::

   [INFO CTS-0011]  Clock net "clk" for macros has 38 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 494 sinks.
   [INFO CTS-0010]  Clock net "u_store_port.output_clock" has 512 sinks.

The 38 clock gates of the clk domain are put on the macro tree, and the 494 ungated registers on a
register tree of their own, and the two are balanced apart. Every gated register then sits behind a
clock gate and a second tree below it, up to 170 ps later than the ungated ones. The next change is to
keep the clock gates on the register tree (or to build the gated subtrees first and give the ungated
branch their latency), and to hang the SRAM clock pins on it as now.

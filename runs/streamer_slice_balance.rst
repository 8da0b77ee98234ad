Top runs 2 to 4: slice clock balance and hold padding
=====================================================

Run 2 met setup in the core_clk group but missed hold by 14.1 ps at SS and 36.6 ps at FF, with
5,795 hold buffers.

The tree builder balanced each slice by its timing view's longest clock path, 312 ps at SS with
the bank clock pins included, while the slice's registers sit at 275 ps. The slices' registers
therefore ran 35 to 40 ps ahead of the top's, and the 1,280 field registers of the merge took
about four hold buffers each. The slice's view session now writes the mean latency of its
registers (275.06 ps at SS), and after the tree delay buffers go in front of each slice clock
pin until the gap is within 10 ps. That took two BUFx2 per slice.

Run 3 met hold but global route added 3,100 hold buffers. The router padded ends that met hold
narrowly (736 ends), and its estimate of the north strip's leaf clock nets read up to 50 ps
later at FF than extraction (``u_merge.field_data[1001]`` captured at 335 ps on global routes,
283 ps extracted). Global-route hold repair now touches only missed ends, with its own margin.

.. table:: Before and after

   ======  ===========  ============  ============  ===========
   Run     Setup (ps)   Hold SS/FF    Hold buffers  Cells
   ======  ===========  ============  ============  ===========
   2       -5.0         -14.1/-36.6   5,795         13,284
   3       +30.7        39.4/14.9     3,832         11,557
   4       +4.8         14.8/6.9      1,413         9,007
   6       +74.8        19.4/14.9     934           9,760
   ======  ===========  ============  ============  ===========

Run 4's worst setup path was the ``core_rst_n`` bound to the synchroniser (+4.8 ps); the
core_clk group had +32.0 ps. Run 6 is the final flow with the port buffers of the next record.

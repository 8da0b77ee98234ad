Slice runs 1 and 2: scan order and hold buffers
===============================================

Run 1 stitched the slice's six chains by location in strips. After the clock tree the slice
met setup (WNS +39.8 ps) but held 3,569 hold buffers, 2,512 of them on the scan inputs of the
SDFH flops.

The chains crossed between the group-gated and the root-gated clock branches at almost every
flop. At FF these branches arrive about 40 ps apart (``groups[7].fields`` at 158.7 ps against
``accumulators.current`` at 199.2 ps), so each QN to SI link from an early branch to a late one
needed padding.

The chains now walk the flops gate by gate, with the gates in order of their mean x, and by
location within each gate. Run 2 held 845 hold buffers after the tree, 33 of them on SI.

Run 2's first final report showed WNS +111.4 ps and hold misses of -23.8 ps (SS) and -19.8 ps
(FF). The finishing script extracted and wrote the SPEF but did not read it back, so the report
was timed without wire parasitics, and setting the M8 and M9 resistance after the extraction
rules put the estimates back on the stock wire RC. The finishing script now reads the SPEF
back, and a hook applies the extraction rules after the M8 and M9 values.

.. table:: Before and after

   ======  =========  ===========  ============  ================
   Run     Stage      Setup (ps)   Hold buffers  On scan inputs
   ======  =========  ===========  ============  ================
   1       4_cts      +39.8        3,569         2,512
   2       4_cts      +38.6        845           33
   ======  =========  ===========  ============  ================

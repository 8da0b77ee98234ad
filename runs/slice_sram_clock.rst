Slice runs 3 and 4: bank clock pins on the register tree
========================================================

Run 3 was the first with parasitics read back. It met timing (WNS +20.4 ps) with 1,642 hold
buffers, but its core_clk skew was 65.4 ps.

The eight bank clock pins had been hung straight on one leaf net of the register tree. That
leaf's 24 registers (``aligner.slot`` and ``reader.even_select``) then arrived 40 to 50 ps after
the others, at about 340 ps, and the banks themselves at 348 to 357 ps. The slice's timing view
read a maximum clock path of 342 ps.

Each bank clock pin now gets its own copy of the leaf buffer on the leaf's parent net. Run 4's
skew fell to 36.7 ps (12.4 ps at the port registers) and its hold buffers to 1,318.

A fifth run with a hold margin of 10 ps in place of 15 ps removed only 60 buffers, so the
buffers answer real misses and the margin stayed at 15 ps.

.. table:: Before and after

   ======  ===========  ============  ==========  ============  ============
   Run     Setup (ps)   Hold SS/FF    Skew (ps)   Port skew     Hold buffers
   ======  ===========  ============  ==========  ============  ============
   3       +20.4        24.2/13.8     65.4        31.9          1,642
   4       +17.0        26.5/13.3     36.7        12.4          1,318
   ======  ===========  ============  ==========  ============  ============

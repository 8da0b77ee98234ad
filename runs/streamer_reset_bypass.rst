Top run 1: the reset bypass and the scan enable
===============================================

The first routed top missed setup by 431.5 ps (TNS -35,033 ps) with 5,662 hold buffers.

Three causes were found in the paths.

- ``core_rst_n`` reached ``flip_ready``, the slices and the datapath gate through the reset
  bypass multiplexer. Synthesis built it as an AO222 with a consensus term, which holding
  ``scan_mode`` at 0 does not block. The bound on ``core_rst_n`` (set_max_delay
  -ignore_clock_latency) then compared an arrival that held about 500 ps of the reference
  register's latency against 889 ps.
- ``scan_en``, free in the layout flow, reached each slice's 13-level scan enable tree at the
  functional period, and the slices' ``scan_out`` pins ran 230 um to the top's scan pins at the
  centre.
- The 32-bit ``u_load.word_count`` counter stayed at -90 ps, because repair spent itself on the
  paths above.

The top's SDC now declares false paths from ``core_rst_n`` to every end but the two first
stages of its synchronisers while ``scan_mode`` is 0, with its reason. The layout flow alone
has a setup false path from ``scan_en``. Each slice's ``scan_in`` and ``scan_out`` pins at the
top were moved under that slice's own scan pins on the south edge. Run 2 met setup in the
core_clk group and missed by 5.0 ps only on the ``core_rst_n`` bound.

Note that the false paths on ``core_rst_n`` follow from how synthesis built the bypass, not
from the RTL; sign-off's exceptions check judges whether they stand.

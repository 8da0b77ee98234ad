Counter-read ECO on the routed top
==================================

The interface (section Core reset, table Core reset alone, row During a counter read) says
that a counter read which ends with OKAY returns the snapshot, which has no reset and stays
intact. The released RTL can end such a read with OKAY and 0. A core reset clears the core's
acknowledge while the fabric's request is still high, so the core takes the snapshot again, in
reset, from the cleared counters, just before the fabric reads it. The fix is an ECO on the
routed top of release 1.1. The committed RTL, bench and scripts stay as released, and make
applies the patches in ``eco/`` to copies of the sources under ``build/eco/src``.

Test
----

``eco/streamer_tb.patch`` adds a sweep to the bench's ``core_reset_flip`` run. It moves the fall
of ``core_rst_n`` in half core cycles across the whole acknowledge window of a read, one offset
per read, 37 reads for each counter, and judges each response and the data of every OKAY read
against the interface (``eco/README.rst``). On the released RTL the run fails:

.. code-block:: text

   sweep FLIP_COUNT offset +2.50 cycles (+2.223 ns): OKAY data 0, snapshot 2, ERROR or OKAY
   sweep LOAD_COUNT offset +5.50 cycles (+4.889 ns): OKAY data 0, snapshot 3, ERROR or OKAY
   sweep FLIP_COUNT: 37 reads, 15 ERROR, 6 OKAY with data other than the snapshot
   sweep LOAD_COUNT: 37 reads, 16 ERROR, 7 OKAY with data other than the snapshot
   BENCH FAIL: run core_reset_flip, 15 errors

With ``eco/rtl.patch`` the same run passes, every OKAY read carries the snapshot, and all twelve
runs pass (``eco/bench_check.sh -rtl-patch eco/rtl.patch -all``).

Fix
---

``eco/rtl.patch`` changes one line of the core side of the crossing: the core takes no snapshot
while it is in reset (``snapshot_take`` gains ``core_reset_n``). It changes the next-state
function of the 64 registers that hold the counters for the fabric and of nothing else.

ECO stage
---------

``make eco`` runs these steps, each from committed files:

1. Copy the sources and apply the patches (``build/eco/src``), with a design description for
   sign-off that names the copies.
2. Synthesize the patched top with the release's synthesis script.
3. Plan the change (``scripts/eco_cones.py``). Both synthesized netlists are evaluated with
   random patterns at their registers, ports and macros, so that every net has a signature of
   its function. Register inputs whose signature changed are the ECO's endpoints, and each new
   net whose function the routed database does not already hold gets the cell that drives it
   in the patched netlist. Synthesis restructured 256 register cones of the top without
   changing their function, which a comparison by structure would have copied too.
4. Apply the plan to the release's routed database (``flow/common/eco.tcl``): create the cells,
   move the 64 register pins, sweep the cells that then drive nothing, buffer the new nets of
   high fanout, place the new cells with every other cell locked, and route the touched nets
   incrementally. Then fill, check, trace the scan chains, and write the database, DEF and
   netlists.
5. Extract, write the GDS, the views and the hand-off of the ECO'd top, as for the release.

.. table:: What the ECO changed, ECO run 1 on layout run 10

   =========================  ==========================================================
   Item                       Figure
   =========================  ==========================================================
   Endpoints                  64 (``u_control.flip_count_held[*]``,
                              ``u_control.load_count_held[*]``)
   Cells added                78: 64 enable multiplexers (59 AO32, 5 OAI22), an OR3 and
                              four inverters of the new enable, and 9 buffers on its two
                              nets of fanout 64
   Cells removed              75: the old multiplexers and enable gates, and the 9 repair
                              and hold buffers on their nets
   Cells moved                0 (largest legalisation move of a new cell 3.2 um)
   Nets routed again          220, 0 router DRC and 0 antenna violations
   Run time of the stage      6 s on 4 threads
   =========================  ==========================================================

The first version of the stage left the two enable nets with 64 loads on one small gate, and
sign-off's electrical check failed with a slew of 389 ps against 320 ps on all 64 multiplexers.
The stage now splits such nets into groups of 16 loads, each behind a buffer at its middle.

Checks
------

- Equivalence (``make eco-equivalence``): the checker proves the ECO's routed netlist
  EQUIVALENT to the patched RTL, the slices compared at their pins, with both clocks and
  ``scan_en`` held at 0. Against the released RTL the same run ends NOT-EQUIVALENT, as it must.
- Timing (``signoff run signoff/streamer_eco.toml --only timing,frozen``): setup +33.8 ps and
  hold +17.9 ps, against +58.7 ps and +17.4 ps on the release's top. The worst path is now the
  load counter's carry chain (``u_load.word_count[0]`` to ``[31]``): the inverter after bit 0
  (``_06536_``, INVx1) also feeds a new multiplexer of ``load_count_held[0]``, and its load grew
  to 6.3 fF with a slew of 100 ps, 65 ps of delay.
- Frozen: ports, clock tree, placement, pins, pin order and outline of the release's routed top
  are kept. The 75 removed cells are listed under ``except`` in ``signoff/streamer_eco.toml``.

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

.. table:: What the ECO changed, ECO run 1 on layout run 10 (sign-off's frozen figures)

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
   Cells moved, resized       0 and 0 (largest legalisation move of a new cell 3.2 um)
   Nets routed again          296 by sign-off's count (220 whose pins the stage changed), 0
                              router DRC and 0 antenna violations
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

Sign-off of the ECO'd top
-------------------------

``signoff/streamer_eco.toml`` includes the top's limits file unchanged and the checks that the
release's configuration shares with it. Its design description names the patched copies, so the
bench, coverage and mutants run on the patched RTL and bench. The ``[frozen]`` table starts from
the release's routed DEF, its goals bound the cells that the ECO may change, and its fault takes
the fix out of the patched copy again (``tests/faults/eco_fix_undone.patch``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 83 s
   PASS  bench        16 of 16 items passed, 593 s
   PASS  mutants      2 of 2 items passed, 1167 s
   PASS  drc          3 of 3 items passed, 1493 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 785 s
   SIGNOFF PASS streamer_eco: 31 passed; not applicable: antenna, rebuilt, record

That run was made with ``--record`` and its figures are in ``runs/signoff.csv``. The mutant
draw's only survivor is 111, as in the release.

.. table:: Own checks on the ECO'd top (``make eco-own-checks``) and read-back

   ======================  =========================================================
   Check                   Result
   ======================  =========================================================
   SLVT share              pass, top routed 10.96%
   Idle ratio              pass, 2.04%
   Four-state reset check  pass, no control output unknown after reset
   Scan shift              pass, 6 slice chains and 28 top chains flushed
   Flat timing             pass: func SS setup +33.8 ps, hold +45.0 / +16.8 ps; shift setup
                           +577.8 ps
   Slice budgets           pass in all four placements and both modes, worst margin +23.6 ps
   Hand-off read-back      pass after the change below: all 8 figures equal to
                           sign-off's (0.000 ps apart); before it, func FF setup read
                           233.837 ps against 235.031 ps, 1.19 ps apart
   ======================  =========================================================

The first read-back missed because of the reference register of the FF constraints. The
hand-off's FF session, in the router's timer, named ``u_merge.field_data[652]`` as the register
nearest the mean clock arrival of ``core_clk``, while sign-off's FF session took
``u_control.load_count_held[23]``; the two lie about 1.2 ps apart, and the worst FF setup path
starts at ``load_tvalid``, whose input delay counts from that register. The router carries its own
version of the sign-off command's port-budget helper, and even where the figures matched, its SS
sessions had named other registers (``u_load.address[8]`` for sign-off's ``u_load.wr_addr[8]``).

The ECO's SDCs are now written in sign-off's timer, OpenROAD, from the routed DEF, with the kit's
clock gates read without the open-gate condition on their clock arc as sign-off reads them
(``flow/common/handoff_sdc.tcl``, ``HANDOFF_SIGNOFF_TIMER``). Without that last step the shift
sessions left the registers behind the gates out of the mean and named other registers again
(``u_control.flip_count[22]`` at SS). With it, every SDC of the ECO'd top names for each port
the register that sign-off's own session of that mode and corner names, and ``make eco-handoff``
on the ECO of layout run 10 read back all eight figures equal to sign-off's. The release's levels
keep the router's session, so that ``make`` still rebuilds release 1.1's hand-off exactly: after
the change, the slice's and the top's eight SDCs of layout run 10 were rebuilt byte for byte equal
to those of the release run's clone.

Rebuild in a fresh clone
------------------------

``make signoff`` in a fresh clone of commit ada1b66 (layout run 12, ECO run 2) rebuilt release
1.1 and then the ECO, and passed end to end with the ECO included: ``SIGNOFF PASS
streamer_eco`` with 32 checks, the record compared, the ECO's read-back with all eight figures
equal to sign-off's, and every own check on the ECO'd top (``runs/release.rst``, Release 1.2).
ECO run 2 gave the routed DEF of ECO run 1 byte for byte, and its GDS equals run 1's but for the
dates in its headers (``scripts/gds_compare.py``).

What was not run
----------------

- The ECO's stand-alone DRC beyond sign-off's default draw of 305 of 1,525 windows; the seeded
  draws of release 1.1 ran on the release's GDS, not on the ECO'd one.

Release run
-----------

The ECO's release run, ``signoff run signoff/streamer_eco.toml --release`` with its own
``--out``, passed as well:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 94 s
   PASS  faults       1 of 1 items passed, 878 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS streamer_eco: 32 passed; not applicable: antenna, rebuilt

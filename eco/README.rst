=================================
Counter read against a core reset
=================================

The interface (section Core reset, table "Core reset alone", row "During a counter read") says that a FLIP_COUNT or LOAD_COUNT read ends with ERROR if CORE_RESET becomes 1 before the
acknowledge. Otherwise it ends with OKAY and the snapshot, which has no reset and stays intact. This
folder holds the bench check for that rule and the script that runs it.

``streamer_tb.patch``
   A patch to ``tb/streamer_tb.sv``. Apply it with ``patch -p1`` from the repository root. It adds
   nothing to the list of runs: the check lives in the ``core_reset_flip`` run, so sign-off still
   has its twelve runs.

``bench_check.sh``
   Copies ``rtl/`` and ``tb/`` to ``build/eco_bench``, applies the patch there, and runs the bench
   through ``tools/sim.sh``. The committed files are left as they are.

Test
----

What the check does
~~~~~~~~~~~~~~~~~~~

The ``core_reset_flip`` run already made four FLIP_COUNT reads across a core reset. It accepted
either the snapshot or 0 for an OKAY. It now accepts only the snapshot.

The run then sweeps each counter with 37 reads. For each read, the fall of ``core_rst_n`` moves by
half a core cycle, from 4 core cycles before the read's address phase to 14 after it. The sweep
therefore starts before the request can reach the core and ends after the read has completed.
Before each read the bench does three things:

* it loads one to three beats and accepts one or two flips, so that both counters hold a known
  value other than 0;
* it makes an undisturbed read of the same counter, which measures how long a read takes at that
  phase of the two clocks;
* it starts the swept read a whole number of fabric cycles later, choosing the start that moves the
  core edges least.

Each response is judged from the ports with the interface's figures:

* ERROR is required when the core is in reset before the request can reach it (edge 4 after the
  fall, against the first core edge of the address phase).
* ERROR is allowed when CORE_RESET can read 1 by the last wait state of the undisturbed read (two
  fabric edges after core edge 2, at the earliest).
* Everywhere else OKAY is required.
* Every OKAY must carry the snapshot.

After each reset the bench brings the core back as its other core-reset tests do, and the next
read's counters are set up again.

Running it
~~~~~~~~~~

From the repository root::

   eco/bench_check.sh                           # core_reset_flip on the work tree's RTL
   eco/bench_check.sh -rtl-patch eco/rtl.patch  # the same with an RTL patch applied to the copy
   eco/bench_check.sh -all                      # all twelve runs of designs/streamer.json

The script prints one line for each swept read (offset, response, data and snapshot), then each
run's verdict, its errors and the times. It exits with:

* 0 when every run passes;
* 1 when a run fails;
* 2 when the check cannot be run: a missing file, a patch that does not apply whole (no fuzz is
  allowed), a simulator crash or a log without a verdict.

Result on the current RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit ``0248c7b``, ``eco/bench_check.sh`` fails. Of the 74 swept reads, 13 end with
OKAY and data 0: 6 of the FLIP_COUNT reads and 7 of the LOAD_COUNT reads. All 13 have the fall
2.2 to 6.7 ns after the address phase. Two of the four earlier reads also end with OKAY and 0. From
``build/eco_bench/test=core_reset_flip.log``::

   sweep FLIP_COUNT offset +2.00 cycles (+1.778 ns): ERROR, snapshot 1, ERROR or OKAY, length uncertain
   sweep FLIP_COUNT offset +2.50 cycles (+2.223 ns): OKAY data 0, snapshot 2, ERROR or OKAY
   ERROR 7535.965 ns (core cycle 8477): sweep FLIP_COUNT: OKAY with 0, core_rst_n falling 2.223 ns after the address phase; the snapshot holds 2
   sweep FLIP_COUNT offset +6.00 cycles (+5.334 ns): OKAY data 0, snapshot 1, ERROR or OKAY
   sweep FLIP_COUNT offset +6.50 cycles (+5.779 ns): OKAY data 2, snapshot 2, OKAY required
   sweep FLIP_COUNT: 37 reads, 15 ERROR, 6 OKAY with data other than the snapshot
   sweep LOAD_COUNT offset +5.50 cycles (+4.889 ns): OKAY data 0, snapshot 3, ERROR or OKAY
   sweep LOAD_COUNT: 37 reads, 16 ERROR, 7 OKAY with data other than the snapshot
   ERROR 5765.957 ns (core cycle 6486): FLIP_COUNT read across a core reset ends with OKAY and 0, the snapshot holds 3
   BENCH FAIL: run core_reset_flip, 15 errors

Verilator gives the same response and data at every offset. With ``-all``, only
``core_reset_flip`` fails, with these 15 errors, and the other eleven runs pass.

Cost of the sweep
~~~~~~~~~~~~~~~~~

The sweep takes ``core_reset_flip`` from 6,771 to 16,411 core cycles, about as long as
``core_reset_load`` (16,182 cycles).

==================================  ==============  ==============
All twelve runs, one at a time      Before          After
==================================  ==============  ==============
Verilator (``--binary --timing``)   1.8 to 2.0 s    1.9 to 2.4 s
poppy through ``tools/sim.sh``      9.3 to 10.0 s   8.3 to 8.5 s
==================================  ==============  ==============

These times were measured on a loaded machine. ``core_reset_flip`` alone went from 0.15 to 0.37 s
in Verilator.

With the RTL patch
~~~~~~~~~~~~~~~~~~

``eco/rtl.patch`` stops the core from taking a snapshot while it is in reset. With it,
``eco/bench_check.sh -rtl-patch eco/rtl.patch`` passes. The same 15 and 16 reads per counter end
with ERROR as before, and every OKAY now carries the snapshot::

   sweep FLIP_COUNT offset +2.50 cycles (+2.223 ns): OKAY data 2, snapshot 2, ERROR or OKAY
   sweep LOAD_COUNT offset +5.50 cycles (+4.889 ns): OKAY data 3, snapshot 3, ERROR or OKAY
   sweep FLIP_COUNT: 37 reads, 15 ERROR, 0 OKAY with data other than the snapshot
   sweep LOAD_COUNT: 37 reads, 16 ERROR, 0 OKAY with data other than the snapshot
   bench_check: PASS, 1 runs passed

With ``-all`` added, all twelve runs pass, in 8.5 s together through poppy. These runs used the
simulator only: sign-off on the patched RTL, with its gate-level runs, has not been run.

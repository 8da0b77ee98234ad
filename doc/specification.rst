==========================================
Rhone-CST coupling streamer specification
==========================================

The coupling streamer keeps the 512 local fields of one annealing replica up
to date. Each accepted flip of spin i reads row i of the coupling matrix and
adds plus or minus twice each coupling to each local field. The spin-trial
array reads the updated fields as they leave the streamer. The chip carries
16 streamers, one for each parallel-tempering replica of a 512-spin, fully
connected problem. The design is implemented on ASAP7 with a core clock of
1.25 GHz, and the same layout also serves a 1.125 GHz grade.

The design has two levels. The top level, ``streamer``, holds the flip port,
the pointer table, the load port, the control registers and the field stream
output. The partition, ``slice``, is hardened once and placed four times.
Each slice owns 128 of the fields and the matching 128 columns of the matrix.
All four slices take each command on the same clock edge, so the updated
fields of all slices leave the top together and with one fixed latency.

As placed, the design has about 87,000 cells and 34 SRAM macros: four slices
of about 19,300 cells with eight ``fakeram_256x128`` banks each, and about
10,000 cells at the top level with two ``fakeram_256x64``. These are the
counts of the routed layout. The first estimate, made before the RTL, was
114,000, and section Budgets says where it differs.

The names of levels, clocks, modes, ports and bench figures in this document
are fixed, because the sign-off limits use them. What you see at the ports
and registers, and the outcome wherever two requests meet, is specified in
the interface document.


Data format
===========

Coupling memory
---------------

The coupling memory of a slice is 2,048 words of 128 bits, held in eight
banks. Word x lies in bank x[2:0] at row x[10:3], so consecutive words are
always in different banks. Byte b of a word is bits [8b+7:8b]. A 15-bit byte
address A names word A[14:4] and byte A[3:0]. Addresses wrap at 32,768
bytes.

The memory holds 512 rows of 128 couplings each. At 32,768 bytes for 512
rows, a slice stores 64 bytes a row on average, which is the 4 bits a
coupling that the specification's requirements (section Function) allow,
headers included.

Rows and blocks
---------------

A row of a slice is made of GROUPS = FIELDS/16 blocks, 8 at the planned 128
fields. Block g covers fields 16g to 16g+15. A block is one header byte
followed by a payload of 2w bytes, where w is the block's width in bits.

.. table:: Block header

   ======  ==============================================================
   Bits    Meaning
   ======  ==============================================================
   [2:0]   Width code. Codes 0 to 4 give w = 0, 1, 2, 4 and 8 bits.
           Codes 5 to 7 are reserved.
   [5:3]   Shift s, 0 to 7.
   [7:6]   Written as zero and ignored.
   ======  ==============================================================

The payload follows the header byte. Payload bit p is bit (p mod 8) of
payload byte p/8, and lane l uses payload bits [l*w+w-1 : l*w]. For w = 1
the code 0 means +1 and the code 1 means -1. For w = 2, 4 and 8 the code is
a two's complement value. The coupling is J = value * 2^s, and a block of
width 0 gives J = 0 in all lanes.

A reserved width code is decoded as w = 0 with an empty payload, so the rest
of the row is still found at the right byte, and it sets the slice's sticky
format error. Rows are byte aligned and may start at any byte. A row is 8 to
136 bytes long, from eight 1-byte blocks to eight 17-byte blocks. The
bench's ``+test=limits`` run covers the corners of the format, such as
reserved codes, saturation and the address wrap.

Pointer table
-------------

The pointer table has 512 rows of 64 bits in two ``fakeram_256x64``. Row r
lies in macro r[0] at address r[8:1]. Bits [16k+14:16k] hold the start byte
address of row r in slice k. Bit 16k+15 is written as zero and ignored.


Field update
============

For an accepted flip of spin i in direction d, each field h of slice k
becomes::

   h <= sat20(h + m * sign * J)

J is the coupling at the field's column in row i of slice k. The sign is +1
for d = 1 (the spin becomes +1) and -1 for d = 0. The factor m is 2 in normal
mode and 1 in INIT mode. Fields are 20-bit two's complement values, and sat20
clamps the sum to the range -2^19 to 2^19-1.

The largest coupling magnitude is 128 * 2^7 = 16,384, so the term m * sign *
J lies between -32,768 and +32,768 and is carried as a 17-bit signed value.
A field that has saturated stays at its limit until a term of the opposite
sign moves it back.

INIT mode lets you build the starting fields from zero. You clear the fields,
set INIT, send one request for each spin with its starting direction, and
then clear INIT. A CLEAR command and a core reset both set all fields to
zero.


Structure
=========

Top level
---------

.. list-table:: Top-level units
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``flip_port``
     - Flip input register and ``flip_ready``. It takes a flip on the
       accepting edge and holds no request in a buffer.
   * - ``pointer_table``
     - The two pointer macros and the pointer word register.
   * - ``broadcast``
     - The register that drives the command to all four slices.
   * - ``load_port``
     - Load input register, packet parser and write bus to the slices and
       the pointer table.
   * - ``field_merge``
     - Output registers of the field stream, one group of 320 bits above
       each slice.
   * - ``core_control``
     - RUN and INIT mode, the arbiter between flips and loads, CLEAR,
       idle detection, clock enables, reset stretching and the counters.
   * - ``ahb_regs``
     - The AHB-Lite slave and its registers in the fabric domain.
   * - ``fabric_core_bridge``
     - All crossings between the two clock domains.
   * - ``streamer``
     - The top module, which connects the units and the four slices.

Slice
-----

.. list-table:: Slice units
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``bank_reader``
     - The eight banks, the read address counter, bank select, the write
       path and the window buffer of five pair slots.
   * - ``window_aligner``
     - The offset register and the byte shifter that take one block a cycle
       out of the window.
   * - ``block_decoder``
     - Header decode, lane extraction, shift, sign and mode scaling.
   * - ``field_accumulators``
     - The 128 field registers and 16 saturating add and subtract lanes.
   * - ``output_stage``
     - The ``out_*`` registers at the slice's north edge.
   * - ``slice``
     - The partition's top module.

SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrapper
modules (``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``), so that the logic does not name a kit cell. Each port of a
slice is a register at the slice boundary.


Pipeline and latency
====================

A command (a flip or a clear) moves through ten register stations. The
edges are counted from the edge that accepts the flip, and each is the edge
at which the station's register loads. A receiver samples that value at the
next edge, so ``field_valid`` driven at T9 is sampled at T10 (interface,
section Flip port and field stream). The worked timeline counts the same
way.

.. list-table:: Pipeline stations
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Level
     - Stage
   * - T0
     - top
     - The flip input register takes the index, the direction and the INIT
       bit (or a clear takes its slot).
   * - T1
     - top
     - Both pointer macros latch the row address index[8:1].
   * - T2
     - top
     - The pointer word register, selected by index[0], is the broadcast
       register. It holds ``cmd_valid``, the start address of each slice,
       the direction, INIT and clear.
   * - T3
     - slice
     - The command registers of all four slices.
   * - T4
     - slice
     - The banks latch the first pair of words, w = start[14:4] and w+1.
       One is in an even bank and the other in an odd bank.
   * - T5
     - slice
     - Bank select and the even and odd reorder. The pair is written into
       window slot 0.
   * - T6
     - slice
     - The first block is aligned.
   * - T7
     - slice
     - The couplings of group 0 are decoded and scaled into 16 terms.
   * - T8
     - slice
     - The fields of group 0 are updated, and the same values enter the
       slice output register.
   * - T9
     - top
     - The top output register drives ``field_valid`` with tag 0.

The latency from an accepted flip to its first updated fields at the top's
pins is 9 cycles, against the specification's limit of 11, so two stations
are spare. Groups 1 to 7 follow on the next seven cycles, so a flip occupies
each station for GROUPS consecutive cycles. A new command can enter once in
GROUPS cycles, and each station handles the groups of one command directly
after those of the one before.

The latency is the same for all four slices. The broadcast register drives
the command registers of the four slices on one edge of one clock, and all
slices have the same stations after it. No stage can stall, and no buffer sits
between the flip pins and the field pins whose fill level could change the
delay. The reference documents show the two ways in which the delivery of
one strobe to several receivers loses its fixed latency. A receiver that
captures with a clock of uncertain phase adds a delay that changes from one
start to the next (Fast Control Latency Uncertainty Elimination for BESIII
ETOF Upgrade, section 2.2, Uncertainty introduced by SerDes), and the cure
is to capture at a fixed edge of the common clock (section 3, Uncertainty
Elimination). An elastic buffer in the path also makes the delay vary
(Serielle Takt- und Datenübertragung am COMPASS-Experiment, section 7.5,
Taktung). The streamer avoids both. It has one clock from the flip pins to
the field pins, and the flip port has no skid buffer. What remains is a
timing condition. The paths from the broadcast register to the command
registers of each slice must meet one cycle in all four placements, and the
flat timing run checks them with extracted parasitics.

Each boundary between the two levels has a register on both sides. The
broadcast register (T2) feeds the slice command registers (T3), and the
slice output registers (T8) feed the top output registers (T9). A port path
is therefore a register, a wire and a register, and the port budgets in the
interface document share that cycle between the two levels.

The read path from the banks is the longest inside a slice. The kit's SRAM
model gives a read access time of 218 ps, which leaves about 555 ps of the
800 ps period, less 27 ps of uncertainty, for the wire from the bank to the
reader column, the 4:1 bank select, the reorder and the setup of the slot
register. The model is typical-only, so this margin at the slow corner is an
estimate.


Throughput
==========

A flip updates 512 fields, so one flip every 8 cycles needs 64 couplings a
cycle across the four slices, or one block of 16 couplings a cycle in each
slice. The widest block is one header byte and 16 lanes of 8 bits, which is
17 bytes. The reader fetches two words a cycle, one from an even bank and one
from an odd bank, which is 32 bytes. The supply is therefore about twice the
worst-case demand, and the rate holds for any mix of widths if the window
covers the distance between the fetch and the aligner.

For each flip the reader fetches five pairs on five consecutive cycles,
words w+2j and w+2j+1 for j = 0 to 4. Pairs j and j+4 use the same two banks on
different cycles, so no bank sees two accesses in one cycle. The banks are
idle for three cycles of every eight, which leaves room for the clock gates
to close between flips.


Window depth
============

The window buffer has five pair slots of 256 bits, which is ten words.
Pair j is written into slot j on edge T5+j. Block k is aligned on edge
T6+k, from the slots written before that edge. The aligner keeps an offset
register o, the byte of the current block counted from the start of word w.
Block k spans bytes o to o+2w, and the next block starts at o+1+2w.

The aligner does not wait for data. Block 0 starts at most at byte 15, and
each block has at most 17 bytes, so block k ends below byte 15+17(k+1).
Before edge T6+k the slots 0 to k have been written, so bytes 0 to
32(k+1)-1 are present (bytes 0 to 159 once all five slots are written). The
bound 15+17(k+1) is at most 32(k+1) for all k, and at most 160 for k up to
7, so each block is in the window when it is needed. The last block (k = 7)
ends below byte 151, so a row spans at most 10 words. Ten words is the
longest row, and five pairs are read for each command.

Block k starts at byte o and has at most 17 bytes, so it always lies in two
adjacent words, o[7:4] and o[7:4]+1. The aligner selects those two words
with a 10:1 word multiplexer and shifts them by o[3:0] bytes. The offset
register counts from 0 to 151 and is 8 bits wide.

The slots never hold two commands at once. The last block of a command is
aligned at edge T6+7 = T0+13. The next command enters at T0+8 at the
earliest, so its slot 0 is written at T0+13, on the same edge, and the
aligner has read the old slot 0 before that edge. Slot j of the next command
is written at T0+13+j, after the current command has finished with it.


Worked timeline
===============

The timeline below shows three flips accepted back to back, one every 8
cycles. Flip A has an all-8-bit row that starts at byte 15, which is the
longest row with the latest start. Flip B has an all-0-bit row at byte 0,
the shortest row. Flip C has a mixed row at byte 9 with the widths 8, 0, 1,
2, 4, 8, 0 and 8 bits. The chart gives the pair j or block k that each
station handles at each edge.

::

   edge            0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32
   accept T0       A                       B                       C
   pointer T1-T2      A  A                    B  B                    C  C
   command T3               A                       B                       C
   bank pair                  A0 A1 A2 A3 A4          B0 B1 B2 B3 B4          C0 C1 C2 C3 C4
   slot written                  A0 A1 A2 A3 A4          B0 B1 B2 B3 B4          C0 C1 C2 C3 C4
   block aligned                    A0 A1 A2 A3 A4 A5 A6 A7 B0 B1 B2 B3 B4 B5 B6 B7 C0 C1 C2 C3 C4 C5 C6 C7
   terms T7                            A0 A1 A2 A3 A4 A5 A6 A7 B0 B1 B2 B3 B4 B5 B6 B7 C0 C1 C2 C3 C4 C5 C6 C7
   fields T8                              A0 A1 A2 A3 A4 A5 A6 A7 B0 B1 B2 B3 B4 B5 B6 B7 C0 C1 C2 C3 C4 C5 C6 C7
   field_tag T9                              A0 A1 A2 A3 A4 A5 A6 A7 B0 B1 B2 B3 B4 B5 B6 B7 C0 C1 C2 C3 C4 C5 C6 C7

The table gives the bytes of each block, counted from the start of word w,
and the highest slot that the aligner reads for it. The last two columns
give the bound from the depth derivation and the bytes present in the
window before the edge at which the block is aligned.

.. table:: Blocks of the three rows

   ===  ==============  ==============  ==============  ================  ============
   k    A bytes (slot)  B bytes (slot)  C bytes (slot)  Bound 15+17(k+1)  Bytes loaded
   ===  ==============  ==============  ==============  ================  ============
   0    15 to 31 (0)    0 (0)           9 to 25 (0)     32                32
   1    32 to 48 (1)    1 (0)           26 (0)          49                64
   2    49 to 65 (2)    2 (0)           27 to 29 (0)    66                96
   3    66 to 82 (2)    3 (0)           30 to 34 (1)    83                128
   4    83 to 99 (3)    4 (0)           35 to 43 (1)    100               160
   5    100 to 116 (3)  5 (0)           44 to 60 (1)    117               160
   6    117 to 133 (4)  6 (0)           61 (1)          134               160
   7    134 to 150 (4)  7 (0)           62 to 78 (2)    151               160
   ===  ==============  ==============  ==============  ================  ============

The bytes loaded stop at 160, because five pairs are all that is read. Flip
A is the tight case at the start of a row. Block 0 ends at byte 31, which
arrives in slot 0 on edge 5, one edge before the block is aligned on edge 6.
Blocks 1 and 2 are equally tight. Flip B is the tight case at the end of a
row. Its last block is aligned from slot 0 on edge 21, the same edge on
which flip C's first pair is written into slot 0, and the aligner reads the
slot's old contents. Flip C mixes all widths. Its blocks need no slot
beyond 2, and the later slots hold words that the row does not use.

The field stream carries the groups of A on edges 9 to 16, of B on 17 to 24
and of C on 25 to 32, with ``field_valid`` high throughout. The bench's
``+test=rates`` run checks this pattern with random rows.


Clocks and modes
================

.. table:: Clocks

   ==============  ==============  ==============================================  =========
   Clock           Port            ``func``                                        ``shift``
   ==============  ==============  ==============================================  =========
   ``core_clk``    ``core_clk``    0.800 ns (1.25 GHz grade) or 0.889 ns           10 ns
                                   (1.125 GHz grade)
   ``fabric_clk``  ``fabric_clk``  2.0 ns (500 MHz), asynchronous to ``core_clk``  10 ns
   ==============  ==============  ==============================================  =========

The design has two speed grades, which differ only in the core period. One
layout, built at 0.800 ns, is signed off at both. The constraints take the
period from the grade (``CORE_GRADE_MHZ``, 1250 or 1125), and every other
figure, the port budgets in ps included, is the same at both grades.

The two modes are ``func`` and ``shift``. Clock uncertainty is 27 ps for
setup and 8 ps for hold in both modes. Setup is signed off at the slow
corner (SS, 0.63 V, 100 C), and hold at both the slow and the fast (FF)
corner, with 5% OCV. ``scan_en`` and ``scan_mode`` are held at 0 in
``func`` and at 1 in ``shift``, and the two clocks stay separate clocks in
both modes.

``fabric_clk`` clocks the AHB-Lite port only. All signals between the two
domains passes through ``fabric_core_bridge``:

* RUN and INIT cross from the fabric to the core as levels, through a
  two-flop synchronizer each.
* CLEAR and the counter read cross as four-phase request and acknowledge
  handshakes.
* The counter values cross as a held snapshot, which is stable while the
  acknowledge crosses.
* The running, busy and sticky error levels cross from the core to the
  fabric through two-flop synchronizers.
* Each core reset crosses as a four-phase request and answer: the core
  raises the request once its internal reset acts, the fabric sees it
  through a two-flop synchronizer as CORE_RESET and answers a cycle after
  it has cleared RUN and any CLEAR, and the answer returns through a
  two-flop synchronizer. The core takes no RUN and issues no clear until it
  has the answer. Neither side of the fabric's view and answer has a reset,
  so a fabric reset neither answers a request nor repeats an answer.

The crossing paths are bounded at one core period of the grade (0.800 ns or
0.889 ns) with a maximum delay constraint, and the sign-off crossings check
covers them.


Clock gating
============

Each slice has a root clock gate right behind its clock pin. It is enabled
while a command, a write or any pipeline stage is active, and the ``out_*``
registers sit on its branch. The ``cmd_*`` and ``wr_*`` data registers have
a separate gate, enabled by the arriving ``cmd_valid`` or ``wr_valid``
pin. The field registers have one gate for each group, enabled in the cycle
in which that group is updated. Only the two valid registers and the enable
logic, about ten flops, stay ungated in each slice.

The top has a root gate for its datapath: the pointer pipeline, the
broadcast register, the field merge and the load datapath. The data
registers of the load port are gated by ``load_tvalid``. The flip port,
core control and the crossings stay ungated.

While the internal core reset is asserted, every gate in front of resettable
flops is forced open, in the slices and at the top, so that the synchronous
reset reaches all of them. All gates are the kit's ICG cell behind the
``clock_gate`` wrapper, with its test enable on ``scan_en``.

The clock tree of the top clocks the slices' registers about 45 ps after
its own at SS, by four delay buffers ahead of each slice's clock pin. The
field merge registers then capture the slices' outputs without hold delay
on the 1,280-bit field path, and the slices' outputs keep setup margin for
it at 0.800 ns. The load port's beat registers are clocked about 40 ps
ahead of the top's mean instead, since ``load_tdata`` may change at the mean
clock arrival. The integration notes give the measured insertion and the
derivation of both offsets at 0.800 ns.

The gate enabled by ``cmd_valid`` is worth noting for timing. Its enable
comes straight from the pin and must arrive before the gate's clock,
which is earlier than the clock at the flops. It is the tightest input path
of a slice, and the slice's port budgets leave room for it.


Resets
======

``core_rst_n`` is an asynchronous input. A reset synchronizer of two flops
on ``core_clk`` synchronizes both its edges, so the internal core reset
asserts and releases on a clock edge. There is no asynchronous assertion,
because an asynchronous fall would reach the handshakes with the DMA engine
and the trial array, and the SRAM control, between clock edges. After the
synchronizer releases, ``core_control`` holds the internal reset for four
more cycles.

All resets behind the synchronizer are synchronous. Each valid, state,
counter and error flop is reset, and so are the field registers, which start
at zero. Pipeline data registers, including the counter snapshot, have no
reset. The top drives the internal core reset to each slice's
``core_rst_n`` port, and the slice registers it once at its boundary. The
slice therefore leaves reset one cycle after the top, which is earlier than
any command or write can reach it.

``fabric_rst_n`` is the AHB reset. It is asserted asynchronously and
released synchronously to ``fabric_clk``, as AHB-Lite requires, so the
fabric domain uses it directly as its synchronous reset and can serve a
transfer in the first cycle after release. The fabric domain learns of
each core reset from the core's reset request (section Clocks and modes), which
drives the status of the core reset and stops the core by clearing RUN. The
request stands until the core is out of its held reset and has the fabric's
answer, so a reset of two ``core_clk`` cycles, the minimum, is seen by both
domains. The interface document (section Core reset) gives the timing.

Each reset clears only its own domain. The interface document gives what
each reset does at the ports and registers.

With ``scan_mode`` = 1 the reset synchronizer passes ``core_rst_n``
straight through, so that the reset is controllable in test.


Scan
====

Every flop is scanned except the two flops of the core reset synchronizer. A
chain never mixes the two clocks, never ends on the first stage of a
synchronizer and holds at most 1,000 flops. Each chain has a separate pair
of top-level ports.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 12 16 50

   * - Level
     - Chains
     - Clock
     - Flops (estimate)
   * - each slice
     - 6
     - ``core_clk``
     - About 4,800: 2,560 field flops, 1,280 window flops, the aligned
       block, the terms, the output stage and the ``cmd_*`` and ``wr_*``
       registers. About 800 a chain.
   * - top, core
     - 3
     - ``core_clk``
     - About 1,900, of which 1,284 are the field merge registers. About 630
       a chain.
   * - top, fabric
     - 1
     - ``fabric_clk``
     - About 110.

The chains are stitched by location after the first global placement. The
flop counts come from the first synthesis, and the scan shift simulation
shifts a pattern through each chain. The scan ports and their use are
described in the integration notes.

``scan_en`` and ``scan_mode`` are held by case analysis in both modes. In
``shift`` every scan port is timed at the shift clock. In ``func`` no scan
flop captures its scan input, so the setup paths from ``scan_in`` are
false there and only their hold is timed. ``make scan-port-proof`` proves
on both routed levels that each ``scan_in`` bit reaches only scan inputs
whose scan enable the mode holds at 0. ``scan_out`` keeps its budget in
both modes.



Spare cells
===========

Both levels carry spare cells, so that a late fix can be made in the metal
layers alone. A fix in this design is most likely in the control logic and
the handshakes: core control, the flip port, the AHB registers, the
crossings in ``fabric_core_bridge`` and the port logic of the load and flip
ports at the top, and the command, write and output registers of a slice.
Such a fix is small and sequential: a few flops and ten to twenty gates, as
in the core reset fix of release 1.5, which took six flops and twelve gates.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 18 14 14 18 36

   * - Level
     - Pitch
     - Groups
     - Flops
     - Cells
   * - each slice
     - 36 um
     - 24
     - 4, one in every sixth group
     - 292, 1.5% of the slice's own cells
   * - top
     - 87 um
     - 19
     - 38: 35 on ``core_clk``, 3 on ``fabric_clk``
     - 266, 3.1% of the top's own cells

A group holds two inverters, a buffer, two 2-input NANDs, a 2-input NOR, an
AOI21, an OAI21, an XOR2, an AO22 (an AND2 or a 2-input mux with an
inverter), a low and a high tie cell, and the flops. All are RVT cells of
drive 1 or 2. The place stage cuts the core into tiles of the pitch and puts
one group at the middle of the free rows of each tile, so the groups cover
every standard-cell region of both levels, the centre column and the south
strip of the top included. A spare's inputs are tied and its output is
open; its name starts with ``spare_``. Spare gates are kept out of
synthesis, repair and buffer removal.

The pitch follows from the wire that a fix can add within one core period.
Any point of the core lies within 0.71 pitches of a group centre: 62 um at
the top and 26 um in a slice. A fix that takes spares from two or three
groups around the logic it changes adds 50 to 150 um of wire to each net,
and an RVT spare of drive 1 spends 100 to 200 ps driving such a wire at SS.
On the routed top of layout run 25, the core reset fix's loop from a spare
flop through an inverter, a NAND2 and an AO22 and back took 663 ps of the
800 ps period with its cells spread over three groups 42 to 85 um apart
(+27.6 ps of setup slack), and -19.4 ps with its flops in two groups. With
both flops and their gates in one group, the worst path through the fix
has +308.6 ps on layout run 26 (ECO runs E3 and E4). A sequential fix must
therefore keep each loop in one group and cross between groups only once per
path. The ECO script picks its spares by query in that way.

Spare flops are the design's scan flop, since the design has no
asynchronous reset. Each is clocked from the ungated clock of the logic
around it, ``core_clk`` or ``fabric_clk``, and is stitched on a chain of
that clock, never at a chain's end, so that a flop taken into use keeps its
clock and its place on the chain. The slice has one flop in every sixth
group only: spare flops on the ungated clock spread the root of the clock
tree, and more of them cost the slice hold cells and setup margin. The top
has two flops a group. They take the clocks of the design's flops within a
pitch of the group, the most common first, so the three groups beside the
fabric domain's logic have one flop on each clock and the others two on
``core_clk``. The core reset fix took two of the three ``fabric_clk``
flops, so a later fix in the fabric domain has one left, and the fabric
domain's share is the first thing to raise in a new base.

Floorplan
=========

Top-level floorplan
-------------------

The top is a rectangle of 610 by 244 um, with its long north edge facing the
spin-trial array and its south edge facing the on-chip network. The four
slices stand in a row, slice 0 to slice 3 from west to east.

* The width is four slices of 131 um (524 um), two plain channels of 12 um
  between slices 0 and 1 and between slices 2 and 3 (24 um), and a centre
  column of 50 um between slices 1 and 2. That is 598 um, and 6 um at the
  west and east edges give 610 um.
* The 2.5:1 outline of the specification's requirements (section Floorplan
  and interfaces) then gives a height of 244 um. The slices take 214 um,
  which leaves 30 um for a south strip of 14 um and a north strip of 16 um.

The south strip carries the load bus and the broadcast west and east to the
slices, with the load port, the AHB registers and the crossings at its
centre. Each side carries about 200 signals at the centre: 128 bits of write
data, 11 of address, two write valids, the start addresses of two slices (30
bits), 4 command bits, and the reset, status and scan signals of two
slices. A strip
of 14 um offers about 290 horizontal tracks on M4 and 218 on M6, so the
buses use about 40% of them.

The north strip holds the output registers of each slice directly under its
field pins. A slice's 320 field bits leave its north edge straight up,
through a register, to the die pins above, so these wires run vertically
and short. The registers fill only a few cell rows, and the rest of the
strip keeps their placement density low.

The centre column holds the two pointer macros at its north end, near the
flip pins. Each is 16.72 by 42 um, so side by side they take 33.4 um of the
50 um. They stand against the two sides of the column with their pins
facing inwards (the even-row macro mirrored), and the flip port and the
broadcast register sit between and below them, with core control further
south. The broadcast register drives
the farthest command pins, under slice 0's and slice 3's reader columns,
over about 250 um.

The channels between slices 0 and 1 and between slices 2 and 3 carry no
buses, because the buses run in the south strip and the field stream leaves
to the north. They stay within the 12 um limit of the specification's
requirements.

The top routes signals on M1 to M7. M8 and M9 carry power only. M7 over the
slices carries almost no top signals, since the field stream leaves each
slice straight north.

Slice floorplan
---------------

The slice outline is derived from its area at the starting utilization of
52%. The eight banks take 8 x 16.72 x 84 um = 11,236 um2, and the cells take
about 3,500 um2 (estimate), so the outline needs 14,736 / 0.52 = 28,300 um2.
Two banks stacked are 168 um tall. With about 2 um below and between them
and a north band of about 40 um, the height is 214 um, and the width is
about 131 um. The outline is fixed from the measured area at RTL freeze.

The eight banks stand in four columns of two. The kit's bank has its pins
on its west edge. The west columns hold the even banks, mirrored so that
their pins face east, and the east columns hold the odd banks with their
pins facing west, so that all eight banks face the reader column. The reader
column, about 30 um wide, lies between the inner columns and holds the bank
select, the window slots and the write distribution. The four columns and
the reader column take 96.9 um of the width. The remaining 34 um go to the
two gaps of about 4.3 um behind the inner columns and to cell rows of about
12.7 um along the west and east edges. The gaps carry the outer banks' pins
towards the reader column, on M5 and M6 over the inner banks, and are kept
free of cells by a hard placement blockage.

The north band of about 40 um holds the aligner, the decoder, the
accumulators, the field registers and the output stage, under the ``out_*``
pins. The command, write, clock, reset and test pins, and ``busy`` and
``format_error``, are on the south edge under the reader column. The slice
routes on M1 to M6.

Each bank input needs about 50 ps of hold in the kit's typical-only model,
which is about five buffers. The write data, the even and odd read
addresses and the enables are each one bus shared by the four banks of a
side, so a hold delay chain is built once for each bit before its fan-out.
That gives about 800 hold buffers a slice instead of about 5,500. The buffer
count is an estimate, and the first routed slice gives the figure.


Power grid
==========

The slice has M1 and M2 rails under its cell rows and vertical M5 straps
that tie the rails and the banks' M4 supply pins to horizontal M6 straps.
The M6 straps are the slice's supply pins.

The top's grid has vertical M7 straps over each slice that cross the
slice's M6 pins, then horizontal M8 and vertical M9 straps over the whole
die. The IR sources are the bumps on M9. The top's cell rows in the strips
and the centre column connect to the same M7 to M9 straps.

The static IR drop limit of 3% of the supply is shared between the levels,
since their drops add. A slice may drop at most 1.0% inside its grid, and
the top at most 2.0% from the bumps to the slice pins and to its cells.
For the IR analysis each active ``fakeram_256x128`` draws 3 mW and each
``fakeram_256x64`` draws 2 mW. These macro figures are estimates, and so is
any IR figure that rests on them. The slice's sign-off analyses its grid
with its eight banks. The top's run counts each slice as a macro drawing the
power that the slice's sign-off measured.


Budgets
=======

The plan column gives the target, and the measured column the figure of
layout run 26, built at 0.800 ns, which sign-off judged at both grades. The
runs table in ``runs/`` lists that run.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Plan
     - Measured, layout run 26
   * - Cells, slice
     - About 17,000 synthesized and 20,000 routed, with 2,560 field flops
       and about 900 hold buffers. The ceiling in the limits is 50,000,
       and the slice's goal since release 1.3 is 19,550 placed cells.
     - 16,146 synthesized (5,109 flops, all RVT), 19,902 routed, of
       which 292 spares and 880 hold cells; the design's own 19,610 are 60
       over the goal
   * - Cells, top level without slices
     - About 4,400 synthesized and 9,700 routed, of which about 1,200 hold
       buffers. The ceiling in the limits is 28,000.
     - 4,375 synthesized (1,879 flops), 8,849 routed, of which 266
       spares and 1,014 hold cells
   * - Cells and SRAMs as placed
     - About 87,000 cells and 34 SRAMs
     - 88,457 cells (four slices of 19,902 and the top's 8,849), 32 banks
       and 2 pointer memories
   * - Slice area
     - 11,236 um2 of banks and about 3,500 um2 of cells, in an outline of
       28,030 um2 at most
     - 11,236 um2 of banks, 3,358 um2 of cells, outline 130.896 x
       214.110 um = 28,026 um2 (54.0% of the core used)
   * - Top area
     - An outline of 148,890 um2 at most
     - 609.984 x 244.080 um = 148,885 um2
   * - SLVT cells
     - At most 25% of the cells at each level
     - 2.54% in the slice, 13.52% at the top
   * - Idle power
     - Standard-cell power with no flips for 2,000 cycles, both clocks
       running, at most 15% of the sustained-workload figure
     - 2.10% at 1.25 GHz (1.268 mW) and 2.13% at 1.125 GHz (1.156 mW)
   * - Static IR drop
     - 1.0% in a slice and 2.0% at the top, 3.0% added up on each rail
     - At 1.25 GHz, slice 0.21% VDD and 0.24% VSS, top 1.34% VDD and
       1.12% VSS, so 1.55% VDD and 1.36% VSS added up; at 1.125 GHz 1.40%
       VDD and 1.23% VSS added up. These rest on the estimated SRAM power.
   * - Flip interval
     - 8 cycles (figure ``flip_interval_cycles``, limit 8)
     - 8 cycles
   * - Flip latency
     - 9 cycles (figure ``flip_latency_cycles``, the specification's
       limit of 11)
     - 9 cycles, the largest over all bench runs
   * - Latency spread between slices
     - 0 cycles (figure ``slice_latency_spread_cycles``, limit 0)
     - 0 cycles, the largest over all bench runs
   * - Port budgets
     - One set for the top and one for the slice, valid in all four
       placements, given in the interface document
     - The top's met at its sign-off. The slice's met at its own sign-off
       and, in all four placements, by every pin in both modes

The first estimate counted about 25,000 cells a slice and 14,000 at the top.
It was made from the list of units before the RTL was written. It allowed
for skid buffers at the flip and load ports, which the design does not
need, because the flip port must hold no request and nothing behind the
load port stalls. It also assumed about four cells of logic for each flop
in the slice and six at the top, where synthesis needs 2.3 and 1.3. Most
flops move data from register to register with little logic in front, such
as the 1,284 field merge registers at the top and, in the slice, the window
slots and the field registers behind their 16 shared adders. The flop
counts match the scan table in section Scan. The top's count rose in
layout run 9, when its side of each slice port was held to the slice's
budgets, and fell again in layout run 13, when the output hold budget was
taken from the slice's measured clock to output and the slices were clocked
after the top's registers by design, and in layout run 15, when the top's
router stopped buffering nets into and over the slices against switching
neighbours and its hold repair took delay cells. At 0.800 ns the slice first
needed 20,090 cells, and came back under its goal in layout run 22 once its
flops were held at RVT and its hold repair took delay cells as well. The
design was neither padded nor cut to reach a count.

The idle target is the reason for the gating structure. Late in an anneal
fewer than one trial in fifty flips a spin, so the streamer is idle most of
the time, and only the flip port, core control, the crossings and about ten
flops in each slice keep their clock.


Field count per slice
=====================

FIELDS, the number of fields per slice, is a parameter of the slice. It is
128 by plan, and the specification's requirements (section Function) accept
96 to 128 once trial synthesis gives the area. The cycles per flip equal
FIELDS/16, so FIELDS must be a multiple of 16. It is set once the first
synthesis has counted cells, before the outline is fixed at RTL freeze, and
the top does not override it.

.. table:: What follows from FIELDS

   =================================  =====  =====  =====
   Quantity                           96     112    128
   =================================  =====  =====  =====
   GROUPS, cycles per flip            6      7      8
   Field flops per slice              1,920  2,240  2,560
   Longest row, bytes                 102    119    136
   Longest span from word w, bytes    117    134    151
   Pairs read per command             4      5      5
   =================================  =====  =====  =====

The latency stays at 9 cycles, and the window derivation holds for each
value, because it bounds each block separately. The widths of ``field_data``
and ``out_data`` do not change, since a group has 16 lanes whatever the
field count. The tag stays 3 bits wide.

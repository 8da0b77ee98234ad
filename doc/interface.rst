======================================
Rhone-CST coupling streamer interface
======================================

The streamer takes flip requests from the spin-trial array and returns the
updated fields to it, both on its north edge. Couplings and pointers arrive
from the DMA engine on the load port, and the host controls the streamer
through an AHB-Lite port, both on the south edge. The AHB-Lite port runs on
``fabric_clk``, and everything else on ``core_clk``. The data format and the
field update rule are given in the specification.

Ports
=====

Top level
---------

A budget is the share of the clock period that the logic outside the
streamer takes, as an input delay for inputs and an output delay for
outputs. It is measured from the mean arrival of the clock at the block's
registers, so the insertion delay of the clock tree does not count against
it. The minimum external delay is 0 for hold. The resets and the test ports
take the default of 310 ps. In ``shift`` every port has a budget of 3.0 ns
of the 10 ns period.

.. table:: Top-level ports

   =================  ===  =====  ==============  ==========  ==========================================
   Port               Dir  Width  Clock           Budget      Function
   =================  ===  =====  ==============  ==========  ==========================================
   ``core_clk``       in   1                                  Core clock, 1.25 or 1.125 GHz
   ``core_rst_n``     in   1      asynchronous    310 ps      Core reset, active low
   ``fabric_clk``     in   1                                  Fabric clock, 500 MHz
   ``fabric_rst_n``   in   1      ``fabric_clk``  in 310 ps   AHB reset, active low, released on ``fabric_clk``
   ``flip_valid``     in   1      ``core_clk``    in 310 ps   Flip request
   ``flip_ready``     out  1      ``core_clk``    out 310 ps  The streamer takes a flip
   ``flip_index``     in   9      ``core_clk``    in 310 ps   Spin index i
   ``flip_dir``       in   1      ``core_clk``    in 310 ps   New spin value, 1 for +1 and 0 for -1
   ``field_valid``    out  1      ``core_clk``    out 310 ps  Group of updated fields
   ``field_tag``      out  3      ``core_clk``    out 310 ps  Group g
   ``field_data``     out  1280   ``core_clk``    out 310 ps  16 fields of each slice
   ``load_tvalid``    in   1      ``core_clk``    in 445 ps   AXI4-Stream valid
   ``load_tready``    out  1      ``core_clk``    out 445 ps  AXI4-Stream ready
   ``load_tdata``     in   128    ``core_clk``    in 445 ps   Header or data beat
   ``load_tlast``     in   1      ``core_clk``    in 445 ps   Last beat of a packet
   ``ahb_hsel``       in   1      ``fabric_clk``  in 800 ps   AHB-Lite select
   ``ahb_haddr``      in   12     ``fabric_clk``  in 800 ps   Address
   ``ahb_htrans``     in   2      ``fabric_clk``  in 800 ps   Transfer type
   ``ahb_hwrite``     in   1      ``fabric_clk``  in 800 ps   Write
   ``ahb_hsize``      in   3      ``fabric_clk``  in 800 ps   Transfer size
   ``ahb_hwdata``     in   32     ``fabric_clk``  in 800 ps   Write data
   ``ahb_hready``     in   1      ``fabric_clk``  in 800 ps   Previous transfer complete
   ``ahb_hreadyout``  out  1      ``fabric_clk``  out 800 ps  Transfer complete
   ``ahb_hresp``      out  1      ``fabric_clk``  out 800 ps  Response, 1 for ERROR
   ``ahb_hrdata``     out  32     ``fabric_clk``  out 800 ps  Read data
   ``scan_en``        in   1      both            310 ps      Scan enable, 0 in ``func``
   ``scan_mode``      in   1      both            310 ps      Test mode, 0 in ``func`` and 1 in ``shift``
   ``scan_in``        in   28     by chain        310 ps      Chain inputs
   ``scan_out``       out  28     by chain        310 ps      Chain outputs
   =================  ===  =====  ==============  ==========  ==========================================

``core_rst_n`` goes only to the reset synchronizer. The fabric domain learns
of each core reset from the core (section Core reset). The scan chains and test modes are described in the
integration notes.

Slice
-----

The slice has one set of budgets, valid in all four placements. At the top,
a slice input comes from a register up to about 250 um away (the broadcast
register for slices 0 and 3), and an output goes to a register above it or
in the centre column. The top takes 400 ps of the period on either side,
except 600 ps on ``out_valid``, which the enable of the top's root datapath
clock gate captures, and 500 ps on the scan feed-throughs ``scan_in`` and
``scan_out``, which pass between a slice pin and a top port with no top
register between. The 400 ps leave the slice 373 ps after uncertainty at
1.25 GHz (462 ps at 1.125 GHz). The slice needs that
margin for ``cmd_valid`` and ``wr_valid``, which enable a clock gate whose
clock arrives early.

.. table:: Slice ports

   ===================  ===  =====  ============  ==========  ==============================================
   Port                 Dir  Width  Clock         Budget      Function
   ===================  ===  =====  ============  ==========  ==============================================
   ``core_clk``         in   1                                Core clock
   ``core_rst_n``       in   1      ``core_clk``  in 400 ps   Internal core reset from the top, active low
   ``cmd_valid``        in   1      ``core_clk``  in 400 ps   Command, one cycle per command
   ``cmd_start``        in   15     ``core_clk``  in 400 ps   Start byte address of the row in this slice
   ``cmd_dir``          in   1      ``core_clk``  in 400 ps   Flip direction
   ``cmd_init``         in   1      ``core_clk``  in 400 ps   INIT mode (m = 1)
   ``cmd_clear``        in   1      ``core_clk``  in 400 ps   The command is a clear
   ``wr_valid``         in   1      ``core_clk``  in 400 ps   Write one word
   ``wr_addr``          in   11     ``core_clk``  in 400 ps   Word address
   ``wr_data``          in   128    ``core_clk``  in 400 ps   Word
   ``out_valid``        out  1      ``core_clk``  out 600 ps  Group of updated fields
   ``out_tag``          out  3      ``core_clk``  out 400 ps  Group g
   ``out_data``         out  320    ``core_clk``  out 400 ps  Lane l in bits [20l+19:20l]
   ``busy``             out  1      ``core_clk``  out 400 ps  A command or write is in the slice
   ``format_error``     out  1      ``core_clk``  out 400 ps  Sticky reserved width code
   ``scan_en``          in   1      ``core_clk``  in 400 ps   Scan enable
   ``scan_mode``        in   1      ``core_clk``  in 400 ps   Test mode
   ``scan_in``          in   6      ``core_clk``  in 500 ps   Chain inputs
   ``scan_out``         out  6      ``core_clk``  out 500 ps  Chain outputs
   ===================  ===  =====  ============  ==========  ==============================================

For hold, an input arrives at the earliest 20 ps after the clock edge, and
the slice must hold its outputs for 35 ps after the edge. In ``shift`` the
budgets are 3.0 ns in and out, and 4.0 ns for ``scan_in``, ``scan_out`` and
``core_rst_n``.

The slice samples a command at edge E (T3) and drives group 0 on ``out_*``
after edge E+5 (T8). It takes a command at most once in GROUPS cycles, and
the top never sends ``cmd_valid`` and ``wr_valid`` to a slice that is busy
with the other. ``format_error`` is cleared by a clear command and by reset.


Flip port and field stream
==========================

A flip is accepted at a rising edge of ``core_clk`` at which ``flip_valid``
and ``flip_ready`` are both 1, and ``flip_index`` and ``flip_dir`` are
sampled at that edge. ``flip_ready`` is a register. After a flip accepted at
edge E, it is 0 at edges E+1 to E+GROUPS-1 and is 1 again at E+GROUPS if the
flip port is still open. A request held high is therefore accepted once in
GROUPS cycles. There is no buffer behind the port, and a request that is
withdrawn before it is accepted has no effect. The flip takes the INIT mode
that the core sees at its accepting edge.

The top's output register drives the groups of a flip accepted at edge E
from edge E+9, so ``field_valid`` is 1 at edges E+10 to E+9+GROUPS. At these
edges ``field_tag`` counts from 0 to GROUPS-1.
``field_data[(16k+l)*20+19 : (16k+l)*20]`` is field 16g+l of slice k after
the update, where g is the tag. ``field_valid`` is 0 at all
other edges, and ``field_tag`` and ``field_data`` are not defined while it
is 0. The stream has no backpressure, so the receiver must take each group.
A clear produces the same pattern with all data zero.


Load port
=========

A beat is accepted at a rising edge of ``core_clk`` at which ``load_tvalid``
and ``load_tready`` are both 1. A packet is one header beat followed by data
beats, and ``load_tlast`` marks its last beat. ``load_tready`` is a register
and stays 1 from the header to the last beat, so a packet is taken at full
rate whenever the DMA engine offers it.

.. table:: Header beat

   ==========  ===================================================================
   Bits        Meaning
   ==========  ===================================================================
   [15:0]      Marker, 16'hC0DE
   [18:16]     Target: 0 to 3 for slice k, 4 for all four slices, 5 for the
               pointer table, 6 and 7 reserved
   [19]        Written as zero and ignored
   [30:20]     First word address. The pointer table uses bits [27:20] only.
   [127:31]    Written as zero and ignored
   ==========  ===================================================================

Each data beat writes one 128-bit word, at the first word address and then
at incrementing addresses. Slice addresses wrap at 2,048 words and pointer
addresses at 256. An all-slices beat writes the same word at the same
address in all four slices. A pointer beat at address a writes row 2a from
bits [63:0] into macro 0 and row 2a+1 from bits [127:64] into macro 1, both
at address a. A header with ``load_tlast`` = 1 is an empty packet.

When a header is expected and the beat has a wrong marker or a reserved
target, that beat and the rest of its packet, up to and including the beat
with ``load_tlast`` = 1, are dropped, and the sticky LOAD_ERROR is set.
Dropped beats write nothing and are not counted. A pointer word cannot be
taken for a header, because bit 15 of each start address is zero. A
coupling word whose bits [18:0] hold the marker and a valid target would be
taken for a header, so the recovery after a cut packet is not certain, and
you must reload the cut packet (see Core reset).


Control registers
=================

The registers are 32 bits wide at word offsets of ``ahb_haddr``. Only word
transfers (``ahb_hsize`` = 3'b010) are served. Unused bits read as 0 and
ignore writes.

.. table:: Register map

   ======  ==============  ===========================================================
   Offset  Register        Access
   ======  ==============  ===========================================================
   0x000   CTRL            Read and write, fabric domain
   0x004   STATUS          Read only, except bit 1, which is cleared by writing 1
   0x008   FLIP_COUNT      Read only, core domain. Accepted flips, 32 bits, wrapping.
   0x00C   LOAD_COUNT      Read only, core domain. Data beats written, 32 bits, wrapping.
   ======  ==============  ===========================================================

.. table:: CTRL and STATUS bits

   ===========  ==============  =============================================================
   Bit          Name            Meaning
   ===========  ==============  =============================================================
   CTRL[0]      RUN             1 lets flips in, 0 lets loads in. Held at 0 while
                                STATUS.CORE_RESET is 1.
   CTRL[1]      INIT            1 selects INIT mode (m = 1) for the flips that follow.
   CTRL[2]      CLEAR           Writing 1 requests a clear. Reads 1 from the write until
                                the handshake that carries the clear is idle again, a
                                few cycles after the clear has entered the pipeline.
                                Writing 0 has no effect.
   STATUS[0]    CORE_RESET      The core's reset request, synchronized: 1 while the core
                                asks the fabric domain to see a reset (section Core reset).
   STATUS[1]    CORE_WAS_RESET  Sticky. Set while CORE_RESET is 1, also during a fabric
                                reset, and cleared by writing 1. A set in the same cycle
                                wins.
   STATUS[2]    RUNNING         The flip port is open or a flip is in flight.
   STATUS[3]    BUSY            A flip or clear is in flight, a packet is between its
                                header and the write of its last beat, pauses included,
                                or a clear is pending in the core.
   STATUS[4]    FORMAT_ERROR    Sticky. A slice decoded a reserved width code.
   STATUS[5]    LOAD_ERROR      Sticky. A packet was dropped for its header.
   ===========  ==============  =============================================================

All values are 0 after ``fabric_rst_n``, except CORE_RESET, which follows
the core, CORE_WAS_RESET, which is 1 if CORE_RESET was 1 during the reset,
and the core-side bits and counters, which keep their values. Bits
2 to 5 and CORE_RESET reach STATUS through two-flop synchronizers, two or
three ``fabric_clk`` edges after they change in the core, and each bit is
synchronized separately. A CLEAR and a core reset clear FORMAT_ERROR and
LOAD_ERROR. A core reset clears both counters. LOAD_COUNT counts an
all-slices beat or a pointer beat once, and FLIP_COUNT does not count
clears.

CTRL and STATUS are served with no wait state, and IDLE and BUSY transfers
get OKAY with no wait state. A counter read inserts wait
states while a request crosses to the core, which copies both counters into
a held snapshot and acknowledges. The value read is the count at a
``core_clk`` edge between the address phase and the end of the transfer.
FLIP_COUNT includes a flip from the edge after the one that accepts it, and
LOAD_COUNT includes a data beat from the second edge after the one that
accepts it. A counter read completes within 16 ``fabric_clk`` cycles while
the core is out of reset and ``core_clk`` runs. A counter read issued while
``core_clk`` is stopped holds the bus in wait states until it runs again. A
write to a counter is ignored with OKAY. These accesses get the two-cycle
ERROR response:

* an address other than the four offsets, including an unaligned one,
* a size other than a word,
* any access to FLIP_COUNT or LOAD_COUNT while CORE_RESET reads 1,
* a counter read during which CORE_RESET becomes 1 before the core has
  acknowledged.

A read that follows a write to the same register in the next transfer
returns the written value.


Where requests meet
===================

The banks and the pointer table are single-port, and one arbiter in the core
owns them. Flips read them and load packets write them, and the two are
never in flight at the same time. The core sees CTRL.RUN and CTRL.INIT at
the second or third ``core_clk`` edge after the ``fabric_clk`` edge that
writes CTRL.

The flip port is open while the core's RUN is 1, no CLEAR is pending, the
load parser is between packets, ``load_tready`` has been 0 for at least one
full cycle, and no write is left in any stage (the load input register, the
parser, the write bus, the pointer write register and the slices' ``wr_*``
registers).

The load port is open while the core's RUN is 0, no CLEAR is pending or in
flight, ``flip_ready`` has been 0 for at least one full cycle, and no
accepted flip or clear is in flight anywhere (the flip input register, the
pointer stages, the broadcast register, the slices and the field merge).
Once a header has been accepted, ``load_tready`` stays 1 until the beat with
``load_tlast`` = 1 has been accepted, whatever happens to RUN meanwhile.

As a result, ``flip_ready`` and ``load_tready`` are never 1 at the same
edge, and at least one edge with both at 0 lies between a 1 on one and a 1
on the other. A flip reads the memories as written by all data beats
accepted before it.

The change-over takes a fixed number of edges. With RUN = 1 seen by the core
before the last beat of a packet is accepted at edge B, ``flip_ready`` is 0
until the last word has been written and then rises, so a flip can be
accepted from edge B+5 after a slice or all-slices packet and from edge B+4
after a pointer packet. With RUN = 0 seen by the core before edge
E+GROUPS, where edge E accepted the last flip, and no CLEAR pending, a beat
can be accepted from edge E+11+GROUPS (E+19 at 128 fields).

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - RUN set to 1 while the load port is open and idle
     - ``load_tready`` falls. The flip port opens once it has been 0 for a
       full cycle and the write stages are empty.
   * - RUN set to 1 while a packet is in progress, or a header accepted on
       the edge at which the load port would close
     - The packet completes at full rate. ``load_tready`` falls after its
       last beat, and the flip port opens when its last word has been
       written.
   * - RUN set to 0 while flips are being accepted, or a flip accepted on
       the edge at which the flip port would close
     - No further flip is accepted. Each accepted flip completes and all
       its groups leave, and then the load port opens.
   * - A flip request held at the pins while RUN = 0
     - It waits and has no effect on the load port, which opens as usual.
       Only accepted flips keep the load port closed.
   * - RUN changed and changed back within a few ``fabric_clk`` cycles
     - The core may miss the pulse. If it sees it, both ports change over
       as above, in order.
   * - INIT changed while flips are accepted
     - Each flip uses the INIT value that the core sees at its accepting
       edge. Change INIT while BUSY is 0 to avoid a mix.
   * - CLEAR while flips are accepted
     - The flip port closes. A flip accepted before the core sees the
       request completes first. The clear enters at the first slot that is
       at least GROUPS cycles after the last flip and emits GROUPS groups
       of zeros on the field stream. The flip port can accept again GROUPS
       cycles after the clear entered.
   * - CLEAR while a packet is in progress, with RUN = 0, or with a header
       accepted on the edge at which the load port would close
     - The packet completes, then the clear runs and emits its zero groups.
       The load port opens again once the clear has left the pipeline, and
       a beat can be accepted from edge C+11+GROUPS, where C is the edge at
       which the clear entered.
   * - CLEAR written again while CTRL.CLEAR reads 1
     - A CLEAR written while CTRL.CLEAR reads 0 is sent to the core when its
       write completes, so a CLEAR written in a later transfer while
       CTRL.CLEAR still reads 1 is queued and runs after the first. At most
       one clear waits behind the one in progress, so further writes merge
       with the queued one.
   * - A clear against FORMAT_ERROR and LOAD_ERROR
     - Both are cleared by the clear. Errors from later commands and
       packets set them again.
   * - Two or more slices
     - All slices take each command on the same edge and emit their groups
       on the same edges under one ``field_valid`` and one tag. Their
       latency is the same.
   * - The field stream and a busy receiver
     - There is no backpressure. A receiver that cannot take a group loses
       it.


Core reset
==========

``core_rst_n`` is synchronized on both edges to ``core_clk``, and the
internal core reset is held for four more cycles after release. Counted in
rising edges of ``core_clk`` after ``core_rst_n`` changes, the ports behave
as follows. The figures in brackets apply when the synchronizer resolves an
edge one cycle late.

.. table:: Core reset at the pins

   ==========================================================  ===============
   Event                                                       Edge
   ==========================================================  ===============
   Last edge after the fall at which a handshake can complete  2 (3)
   ``flip_ready`` and ``load_tready`` are 0                    from 3 (4)
   ``field_valid`` is 0, at the latest                         from 5 (6)
   Last edge after the rise at which the internal reset acts   6 (7)
   First edge after the rise at which a beat can be accepted   8 (9)
   ``load_tready`` is 1 at the latest (RUN = 0)                10
   ==========================================================  ===============

Hold ``core_rst_n`` low for at least two ``core_clk`` cycles. A shorter pulse
is taken as a reset by both domains or by neither: either the synchronizer
samples it low, and the fabric domain then sees the reset as below, or it
does not, and neither domain resets.

The core tells the fabric domain of each reset. Once its internal reset
acts, the core asks the fabric domain to see the reset, and it keeps asking
until it is out of its held reset and has the fabric domain's answer.
CORE_RESET reads 1 from two or three ``fabric_clk`` edges after the request
is raised until two or three edges after it is dropped, so it reads 1 for at
least three ``fabric_clk`` cycles after each core reset, however short, and
for as long as the core is held in reset. The
fabric domain answers one ``fabric_clk`` cycle after it has held RUN at 0
and dropped any CLEAR for the reset. Until the core has the answer, it takes
no RUN and issues no clear. The flip port therefore opens only on a RUN = 1
written while CORE_RESET reads 0 after the reset, and a CLEAR written before
CORE_RESET read 1 never runs after the reset. A reset that falls while an
earlier request still stands is covered by that request, since CORE_RESET
stays 1 throughout. A reset that falls after the core has dropped its
request gets a request of its own once the fabric domain's answer has
fallen, so CORE_RESET can read 0 for up to about five ``fabric_clk`` cycles
between two such resets although the core is in reset again. RUN and CLEAR
written in that gap are dropped when CORE_RESET rises, and a counter read
issued there ends with ERROR. A fabric reset neither answers a request nor repeats an
answer, and the fabric domain answers during its own reset too.

At power-up, hold both resets low together for at least 16 ``fabric_clk``
cycles with both clocks running. The request and answer pass through flops
without a reset, and this time clears them. CORE_WAS_RESET then reads 1
after power-up, whichever reset is released first.

A core reset zeroes the fields and clears the counters, the sticky errors,
the pipeline and the load parser. The banks and the pointer table keep their
contents. The fabric domain sets CORE_WAS_RESET, and holds RUN at 0 while
CORE_RESET is 1, so the core always comes back stopped. After its reset the
core also ignores RUN until it has seen RUN at 0, so a RUN = 1 from before
the reset can never restart it.

.. list-table:: Core reset alone
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - In mid-packet
     - Beats accepted shortly before the reset may or may not have been
       written. Each word that the packet addressed holds its old or its
       new value. After the reset the first of the DMA engine's remaining
       beats is taken for a header, and it and the rest of the packet are
       dropped up to ``load_tlast``, which sets LOAD_ERROR. No other word
       changes, unless a remaining beat carries the marker and a valid
       target in bits [18:0]. The next packet loads correctly. Reload the
       cut packet.
   * - During flips
     - Groups that leave before ``field_valid`` falls are correct. The rest
       of each flip in flight is lost. No field group leaves after the
       reset until a new flip is accepted, and the first flip after the
       reset updates zeroed fields.
   * - During a CLEAR
     - A pending or running clear is dropped, and CTRL.CLEAR reads 0 once
       CORE_RESET reads 1. A CLEAR written before CORE_RESET reads 1 is
       never issued after the reset, however short the reset. The fields
       are zero after the reset anyway.
   * - During a counter read
     - The transfer ends with ERROR if CORE_RESET becomes 1 before the
       acknowledge. Otherwise it ends with OKAY and the snapshot, which
       has no reset and stays intact.
   * - AHB accesses while CORE_RESET reads 1
     - Counter accesses get ERROR. CTRL and STATUS are served as usual.
       Writing RUN or CLEAR has no effect, and INIT can be written.
   * - First accesses after the reset
     - ``load_tready`` rises as in the table above. CORE_RESET falls only
       once the core is out of its held reset, so a counter read issued
       after it falls returns 0, unless a new core reset ends it with
       ERROR. After you write RUN = 1, the flip port opens and the first
       flip is accepted at its first ``flip_ready``.


Fabric reset
============

``fabric_rst_n`` resets the fabric domain only. Transfers presented while it
is low are ignored, and ``ahb_hreadyout`` is 1. The fabric domain serves a
transfer in the first ``fabric_clk`` cycle after release, and a write there
takes effect like any other.

.. list-table:: Fabric reset alone
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - CTRL during the reset
     - RUN and INIT return to 0. The core sees RUN = 0 as a mode change.
       Accepted flips complete, and the load port opens as usual.
   * - A CLEAR in flight
     - It runs once if it entered the pipeline before the core saw the
       request drop, and not at all otherwise. A CLEAR written after the
       reset waits until the previous handshake is idle, then runs once.
   * - A counter read in flight
     - The transfer is abandoned. The core completes its side of the
       handshake, and the next counter read waits until it is idle.
   * - Core state
     - The fields, counters, sticky errors, memories and any packet or flip
       in progress are not affected.
   * - STATUS
     - CORE_WAS_RESET returns to 0, unless CORE_RESET was 1 during the
       reset. The other bits follow the core.

Chipkill slice interface
========================

The slice has six interfaces: the host link (ingress and egress, on ``clk_lnk``),
the DFI data of two subchannels and the scheduler port (both on ``clk_core``),
AHB-Lite (on ``clk_fab``), and test.
Every port is registered at the boundary, so no port reaches another port through logic.
An input may pass through a small amount of logic before its first register, within the
time that the port budgets leave inside the block (470 ps on the DFI at the DDR5-8000 grade and
379 ps at the DDR5-8800 grade; the specification's DDR5-8800 speed grade section gives every
interface).
All data ports are active high, all resets active low.

Cycles are counted at the port.
A transfer on a valid/ready pair happens at the rising edge at which both are high,
and "edge e" below is the edge at which a transfer happens.
"Cycle n" is the clock period that begins at edge n.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ======================================================
Port           Dir   Width  Function
============== ===== ====== ======================================================
clk_core       in    1      core and DFI clock, 1.000 ns (0.909 ns at DDR5-8800)
clk_lnk        in    1      link clock, 1.000 ns (0.909 ns at DDR5-8800), asynchronous to
                            clk_core
clk_fab        in    1      fabric clock, 2.000 ns, asynchronous to both
test_clk       in    1      test clock, 10.000 ns, drives all three trees when test_mode is high
rst_core_n     in    1      core domain reset, asserted asynchronously
rst_lnk_n      in    1      link domain reset, asserted asynchronously
rst_fab_n      in    1      fabric domain reset, asserted asynchronously
test_mode      in    1      selects test_clk on every tree and bypasses the reset synchronizers
scan_en        in    1      scan shift enable, also the test enable of every clock gate
scan_in        in    16     scan chain inputs
scan_out       out   16     scan chain outputs (tied low in the RTL, driven by the chains after stitching)
============== ===== ====== ======================================================

Host link ingress (clk_lnk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== ======================================================
Port             Dir   Width  Function
================ ===== ====== ======================================================
lnk_in_valid     in    1      a flit is offered
lnk_in_data      in    256    flit data, byte b on bits 8b+7 to 8b
lnk_in_be        in    32     byte enables of the flit, bit b for byte b
lnk_in_ready     out   1      the slice takes a flit at the next edge
lnk_in_credit    out   1      one pulse returns one line credit
lnk_in_flush_ack in    1      the link layer's answer to lnk_out_flush
================ ===== ====== ======================================================

Host link egress (clk_lnk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== ======================================================
Port             Dir   Width  Function
================ ===== ====== ======================================================
lnk_out_valid    out   1      a flit is offered
lnk_out_data     out   256    flit data
lnk_out_poison   out   1      the flit's data are not to be used
lnk_out_last     out   1      the flit is the second half of its line
lnk_out_ready    in    1      the link layer takes the flit at this edge
lnk_out_flush    out   1      both queues were emptied; the link restarts at a line boundary
================ ===== ====== ======================================================

DFI data (clk_core)
~~~~~~~~~~~~~~~~~~~

================= ===== ====== ======================================================
Port              Dir   Width  Function
================= ===== ====== ======================================================
dfi_rddata        in    640    read data, subchannel s on bits 320s+319 to 320s
dfi_rddata_valid  in    2      read data of subchannel s are valid
dfi_wrdata        out   640    write data, subchannel s on bits 320s+319 to 320s
dfi_wrdata_en     out   2      write data of subchannel s are valid
================= ===== ====== ======================================================

Scheduler (clk_core)
~~~~~~~~~~~~~~~~~~~~

================= ===== ====== ======================================================
Port              Dir   Width  Function
================= ===== ====== ======================================================
sch_valid         in    1      a slot is offered
sch_sub           in    1      the slot's subchannel
sch_kind          in    2      0 read, 1 write, 2 read-modify-write, 3 reserved
sch_line          in    6      the queue line: a read-queue line for a read, a write-queue line otherwise
sch_ready_rd      out   2      bit s: a read slot on subchannel s is taken at the next edge
sch_ready_wr      out   2      bit s: a write slot on subchannel s is taken at the next edge
sch_ready_rmw     out   2      bit s: a read-modify-write slot on subchannel s is taken at the next edge
sch_wq_fill       out   7      write-queue fill pointer as the core side sees it
sch_rq_drain      out   7      read-queue drain pointer as the core side sees it
================= ===== ====== ======================================================

AHB-Lite slave (clk_fab)
~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ====== ======================================================
Port              Dir   Width  Function
================= ===== ====== ======================================================
ahb_hsel          in    1      slave select
ahb_haddr         in    12     byte address
ahb_htrans        in    2      transfer type (IDLE, BUSY, NONSEQ, SEQ)
ahb_hwrite        in    1      write
ahb_hsize         in    3      transfer size
ahb_hwdata        in    32     write data
ahb_hready        in    1      the bus's HREADY
ahb_hrdata        out   32     read data
ahb_hreadyout     out   1      the slave's HREADYOUT
ahb_hresp         out   1      error response
================= ===== ====== ======================================================

Queue memory ``ram_1w1r_128x64``
--------------------------------

Each queue is built from the two-port memory ``ram_1w1r_128x64``: 128 words of 64 bits,
one write port and one read port, each with its own clock.

============ ===== ====== ======================================================
Pin          Dir   Width  Function
============ ===== ====== ======================================================
wr_clk       in    1      write port clock
wr_en        in    1      write at the rising edge of wr_clk
wr_addr      in    7      write address
wr_data      in    64     write data
rd_clk       in    1      read port clock
rd_en        in    1      read at the rising edge of rd_clk
rd_addr      in    7      read address
rd_data      out   64     read data, valid a clock-to-output delay after the read edge and held until the next read
============ ===== ====== ======================================================

A read of a word that is written at the same time on the other clock returns an undefined value.
The queues' pointer rules keep a write and a read of one row at least two read-clock cycles apart.

Data organization
-----------------

A subchannel has ten x4 devices.
Devices 0 to 7 carry data and devices 8 and 9 carry the two check symbols.
A beat is 40 bits, with device d on bits 4d+3 to 4d.
At 1:4 a DFI cycle carries eight beats of a subchannel, beat b on bits 40b+39 to 40b of
that subchannel's 320 bits.
A line is a 16-beat burst, so it takes two DFI cycles of one subchannel.
The first cycle carries beats 0 to 7 (half 0), the second beats 8 to 15 (half 1).

Codeword k (0 to 7) of a burst is made of beats 2k and 2k+1.
Device d gives symbol d of the codeword, with beat 2k in the low nibble and beat 2k+1 in
the high nibble.
Codeword k carries line bytes 8k to 8k+7 as symbols 0 to 7, so half h carries codewords
4h to 4h+3 and line bytes 32h to 32h+31.
A flit, a half-line, one DFI cycle of one subchannel and one queue row are the same 32 bytes.

Code
~~~~

The code is RS(10,8) over GF(2^8) with field polynomial 0x11D and primitive element
alpha = 0x02.
For symbols c0 to c9 the syndromes are

    S0 = c0 + c1 + ... + c9
    S1 = c0 + c1 alpha + c2 alpha^2 + ... + c9 alpha^9

where + is XOR.
The encoder chooses c8 and c9 so that S0 = S1 = 0.

The decoder classifies each codeword:

============================ =================== ==============================================
Syndromes                    Status              Data delivered
============================ =================== ==============================================
S0 = 0 and S1 = 0            clean               symbols 0 to 7 as received
S0 != 0, S1 != 0, and        corrected           symbol i XORed with S0, if i < 8
S1/S0 = alpha^i, 0 <= i <= 9
any other pair               uncorrectable       symbols 0 to 7 as received
============================ =================== ==============================================

An error in a check symbol (i = 8 or 9) is corrected too, so it counts as corrected while
the data are unchanged.

Each codeword is classified by its own syndromes alone, whichever codeword of the burst it
is, on either subchannel and with either number of lanes.
Two symbols in error with equal values give S0 = 0 and S1 != 0, so the codeword is
uncorrectable even where S1 is a power alpha^i with i <= 9.
Two symbols in error with other values give S0 != 0, and the codeword is taken as corrected,
with symbol i changed, when S1/S0 happens to be alpha^i with i <= 9.

Poisoning
~~~~~~~~~

A half-line is poisoned by XORing a nonzero byte p into both check symbols of each of its
four codewords, with p = 0x01, 0x02, 0x04 and 0x08 for the first to the fourth codeword of
the half.
This leaves S0 unchanged and adds p(alpha^8 + alpha^9) to S1, so a later read of a codeword
that was clean reports it as uncorrectable.
A failed device can turn a poisoned codeword back into one that decodes as corrected
(about 9 error values in 255 do so).
Because every codeword of the half is poisoned, each with its own byte, and a read marks the
whole half-line as poisoned when any one of its codewords is uncorrectable, a poisoned half
reads back as poisoned unless all four codewords are miscorrected at once.

Byte parity
~~~~~~~~~~~

The link ingress adds one parity bit for each byte of a flit.
Parity bit b is the XOR of the eight bits of byte b and of its byte enable, so an upset of a
stored enable bit is caught as well as an upset of a data bit.
The merge stage recomputes the parity of each row that it reads from the write queue.
A mismatch in any of the 32 bits is a parity error of that row.

Host link ingress
-----------------

The link layer sends each write line as two flits, half 0 first.
The flits of one line are consecutive transfers on ``lnk_in_``, but idle cycles may lie
between them.
A flit is taken at an edge at which ``lnk_in_valid`` and ``lnk_in_ready`` are both high.
``lnk_in_ready`` is high in a cycle when the ingress is open and the write queue, as the link
side sees it, has room for the next flit, and low otherwise.
The second flit of a line always has room, because its row was counted with the first.
A first flit has room while the link side counts fewer than 64 lines in the queue.
It counts every line whose second flit has transferred, up to and including the edge that
begins the cycle, less the lines that it has seen released.
The link side learns of released lines through the crossing of the head pointer, so it sees a
line released no earlier than the core side releases it, and no later than it returns the
credit for that release.
Byte enables give the bytes that the host writes.
A line whose 64 enables are all high is a full line, any other line is a partial line.

The first flit of line L is written to write-queue row 2L, the second to row 2L+1.
Lines are filled in order, 0 to 63 and round again.
Once the second flit of a line is written, the link-side fill pointer steps, and its Gray
code crosses to the core side.

Credits
~~~~~~~

One credit is one line of write-queue space.
After the ingress opens, it returns 64 credits, one pulse of ``lnk_in_credit`` each cycle.
Afterwards it returns one credit for each line that the core side releases.
The link layer must not start a line without a credit, and holds zero credits while
``lnk_out_flush`` is high.

Write queue
-----------

The write queue holds 64 lines of 2 rows.
A row is 320 bits across five memories: data (256), byte enables (32) and parity (32).

The core side keeps a head pointer (the oldest line not yet released) and a 64-bit claim
map.
Write-queue line L is held when it lies at or after the head and before the fill pointer as
the core side sees it, and has not been claimed.
A write or read-modify-write slot claims its line.
The core side reads both rows of a claimed line, and the line then counts as done.
The head steps over one done line per core cycle at most, clearing its claim, so its Gray code
changes one bit a cycle.
Each step of the head returns one credit on the link side.

Scheduler port
--------------

A slot is offered with ``sch_valid`` and names a subchannel, a kind and a line.
A slot transfers at an edge at which ``sch_valid`` and the ready bit of its kind and
subchannel are both high.
The port takes at most one slot per core cycle.
A slot with ``sch_kind`` = 3 never transfers, because it has no ready bit.

Each ready bit is a register.
Bit s of ``sch_ready_rd``, ``sch_ready_wr`` or ``sch_ready_rmw`` is high in cycle c when the
port is open and a slot of that kind on subchannel s, transferring at edge c+1, would find
every resource below free, given every slot that transferred at edges up to and including c.
It is low in every other cycle.
The ready bits do not depend on the line, so a slot that names a line the queue does not hold
still transfers (see the outcomes below).

Timing
~~~~~~

For a slot that transfers at edge e, with the read latency RL = 16:

=============================== ============= =================== ==============================
Event                           Read          Write               Read-modify-write
=============================== ============= =================== ==============================
read data sampled (half 0, 1)   e+16, e+17    none                e+16, e+17
write-queue rows read           none          e+2, e+3            e+19, e+20
read-queue rows written         e+20, e+21    none                none
write data on ``dfi_wrdata``    none          cycles e+5, e+6     cycles e+22, e+23
=============================== ============= =================== ==============================

"Sampled at edge n" means that ``dfi_rddata_valid`` bit s and the data are high and valid in
cycle n-1 at the port.
Write data are driven with ``dfi_wrdata_en`` bit s high for exactly the two cycles given,
half 0 first.
A read-modify-write therefore takes six core cycles from the edge that samples a half-line
into the DFI read input register to the edge that loads it, merged and re-encoded, into the
DFI write output register.

Resources
~~~~~~~~~

A slot reserves these resources at the edges given in the timing table:

* the write-queue read port (one row an edge)
* the read-queue write port (one row an edge)
* the DFI write output of its subchannel (one half-line a cycle)
* the DFI read input of its subchannel (one half-line a cycle)
* with ``LANES`` = 4, the correction lanes: read data of at most one subchannel may be sampled
  at any edge, so a read or read-modify-write is not ready while the other subchannel has
  read data due at either of its two edges.

With ``LANES`` = 8 every codeword of both subchannels has a lane, and the lanes reserve
nothing.

Line outcomes
~~~~~~~~~~~~~

The line of a slot is checked when the slot transfers.

====================================== ==============================================================
Case                                   Outcome
====================================== ==============================================================
write or read-modify-write on a        the line is claimed and written to DRAM as the table above
held write-queue line                  says
read on a free read-queue line         the line is claimed and filled with the corrected read data
write or read-modify-write on a line   the slot keeps its timing, its write data are all-zero
that is not held (never filled,        half-lines with every codeword poisoned, any read data are
already claimed or released)           dropped, and ``BAD_SLOTS`` counts one. It reads no
                                       write-queue row, so it counts no parity error
read on a line that is not free        the slot keeps its timing, its read data are dropped and
(already claimed, or not yet drained)  ``BAD_SLOTS`` counts one
two slots on one line                  the first claims it, the second is a slot on a line that is
                                       not held or not free
====================================== ==============================================================

Read-queue line L is free when it lies at or after the read-queue fill pointer and before
the drain pointer as the core side sees it plus 64, and has not been claimed.
``sch_wq_fill`` and ``sch_rq_drain`` publish the two pointers that bound these windows
(7 bits, so that a full queue differs from an empty one).
A slot that transfers at edge e is checked against the pointers that they show in cycle e+1.

DFI read data
~~~~~~~~~~~~~

Each subchannel has a tag queue of 16 entries.
A read or read-modify-write slot pushes a tag (its kind, its line and whether the line was
held or free) when it transfers.
When read data of a subchannel are sampled after an edge without them, the two sampled
half-lines form one burst, and the burst takes the oldest tag of that subchannel.
Half-lines sampled at consecutive edges pair in order, from the first edge after an edge
without read data.
A burst that finds no tag is dropped and counted in ``UNTAGGED_BURSTS``.
Bursts must arrive at the edges given in the timing table. The tag queue keeps them in order
but the reservations assume that timing.

Each half-line is decoded as four codewords.
A read writes the delivered data of both halves into its read-queue line and sets the row's
poison bit when any of the half's codewords is uncorrectable.
A read-modify-write merges the delivered data with the write-queue line under its byte
enables (enabled bytes from the host, the others from DRAM) and re-encodes each codeword.
The half is poisoned when any of its codewords is uncorrectable or its write-queue row has a
parity error.
A write encodes the write-queue line's data bytes and writes zero into every byte whose
enable is low.
Its half is poisoned when its row has a parity error.

Counters count each codeword of every sampled burst that is corrected or uncorrectable,
whether the burst belongs to a read, a read-modify-write or no slot at all, each row with a
parity error, each poisoned half-line written by a write or read-modify-write slot, and each
read-queue row marked poisoned.

Read queue and egress
---------------------

The read queue holds 64 lines of two 256-bit rows across four memories, and a poison bit for
each row in flip-flops.
When both rows of a claimed line are written, the line is done.
The core-side fill pointer steps over one done line per core cycle at most, and its Gray code
crosses to the link side.
Lines can be done in any order. A line done ahead of the fill pointer stays done, and claimed,
until the pointer steps over it.

The egress drains lines in order, each as two flits.
``lnk_out_last`` is high on the second flit of each line.
``lnk_out_poison`` is the poison bit of the flit's row.
A flit is held on the port, unchanged, until it transfers.
Once the second flit of a line has transferred, the link-side drain pointer steps and crosses
to the core side.
At full rate the egress sends one flit per link cycle while ``lnk_out_ready`` stays high.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a reset
synchronizer.
Every reset must be held low for at least 32 cycles of its own clock.
The control registers of a domain return to their reset state. Data registers and the outputs
without a reset value hold their values, and so do four registers whose value must outlive a
reset: the DFI write schedule and the core's snapshot register (see Core reset alone), the
fabric side's command bits and the link side's lost-line count (see Fabric reset alone and
Link reset alone).
This section describes the design with the reset repair. Releases 1.0 to 3.1 differ from it in
four points, which the release notes list under Reset faults.

In functional mode the synchronizer's output register passes a fall of the pin on at the
first rising edge of the domain's clock after it, so the domain's registers take the reset at
the second edge and still act on their inputs as usual at the first.
The ready and valid outputs therefore fall at the second edge, and a transfer at that edge is
kept as the sections below describe: a write or read-modify-write slot still gets its write
cycles, a write flit is dropped with the write queue, and a read flit leaves as offered.
After the pin rises they stay in reset up to and including the third edge, and act again from
the fourth.
The copy of the other queue domain's reset has the same timing on the clock that receives it,
so the link side acts on a fall of ``rst_core_n`` at the second ``clk_lnk`` edge after it, and
the core side on a fall of ``rst_lnk_n`` at the second ``clk_core`` edge.
In test mode the pins reach the registers directly (see Test).

The link and core sides of both queues open together.
The core side is ready when it is out of reset, has finished the slots that it had
accepted, has cleared its queue state and, after its own reset, has waited 24 core cycles,
and only while it sees no link reset.
The link side is ready when it is out of reset, has cleared its queue state and has finished
the flush handshake below.
Each side learns of the other's reset through a reset synchronizer of its own, so a reset of
any length is seen.
While either side is not ready, ``sch_ready_*`` are low, ``lnk_in_ready`` is low and no
credit is returned.

Outputs and registers in a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first table gives each output while its own domain is in reset, as timed above, and
after the reset ends.

==================== ==================== ====================================================
Output               In reset             After the reset ends
==================== ==================== ====================================================
``sch_ready_*``      low                  low until the queues reopen
``sch_wq_fill``      0                    0 until the queues reopen
``sch_rq_drain``     0                    0 until the queues reopen
``dfi_wrdata_en``    high only in the     low until a write or read-modify-write slot
                     write cycles of      transfers after the queues reopen
                     slots accepted
                     before the reset
``dfi_wrdata``       no reset value       see below
``lnk_in_ready``     low                  low until the queues reopen
``lnk_in_credit``    low                  low until the queues reopen
``lnk_out_valid``    low                  low until the queues reopen
``lnk_out_data``     no reset value       see below
``lnk_out_poison``   no reset value       see below
``lnk_out_last``     no reset value       see below
``lnk_out_flush``    high                 high until the flush handshake lowers it
``ahb_hrdata``       0                    0 until the wait state of the first transfer ends
``ahb_hreadyout``    high                 low only in the wait state of a transfer
``ahb_hresp``        low                  as for every transfer
==================== ==================== ====================================================

A reset of the other queue domain shows at these outputs, with edges counted on the output's
own clock after the other domain's pin falls.
A fabric reset changes no core or link output, and a core or link reset changes the AHB-Lite
outputs only through the register values in the last table.

=================== ==========================================================================
Output              In a reset of the other queue domain
=================== ==========================================================================
``lnk_out_flush``   high from the second ``clk_lnk`` edge after ``rst_core_n`` falls until the
                    queues reopen
``lnk_in_ready``    low over the same cycles
``lnk_in_credit``   low over the same cycles
``lnk_out_valid``   from the second ``clk_lnk`` edge after ``rst_core_n`` falls, high only while
                    a flit that was on the port waits to transfer, and for the line that the
                    egress completes (see the flush handshake), then low until the queues
                    reopen
``sch_ready_*``     low from the fourth ``clk_core`` edge after ``rst_lnk_n`` falls until the
                    queues reopen. A slot can still transfer at that edge.
``sch_wq_fill``     unchanged from the second ``clk_core`` edge after ``rst_lnk_n`` falls
                    until the core side has finished its slots after the link reset, then 0
                    until the queues reopen
``sch_rq_drain``    as ``sch_wq_fill``
``dfi_wrdata_en``   high in the write cycles of the accepted slots, as in normal operation
=================== ==========================================================================

The outputs below are loaded only at certain edges and hold their value otherwise.
The data outputs of the DFI and of the egress have no reset value.

* ``dfi_wrdata`` of subchannel s is loaded only at an edge after which ``dfi_wrdata_en[s]`` is
  high, and holds its value otherwise, through a core reset too.
  It is unknown from power-up until the first write cycle of its subchannel.
* ``lnk_out_data``, ``lnk_out_poison`` and ``lnk_out_last`` are loaded only at an edge after
  which ``lnk_out_valid`` is high, or at the edge at which the link side takes its reset.
  They mean nothing while ``lnk_out_valid`` is low.
* ``ahb_hrdata`` is loaded only at the last edge of a wait state (with the read data, or zero
  for a write), and otherwise changes only to zero as the fabric side takes its reset.

The registers that software reads see a reset of each domain as follows.
A snapshot taken after a reset shows the counters behind the counter registers.

==================== ============================ ========================== ===================
Register             Core reset                   Link reset                 Fabric reset
==================== ============================ ========================== ===================
ID                   unchanged                    unchanged                  unchanged
STATUS.BUSY          stays set while a command    unchanged                  0
                     waits for the core side
STATUS.LANES8        unchanged                    unchanged                  unchanged
counter registers    keep the last snapshot       keep the last snapshot     0
counters             0                            unchanged until the lost   unchanged
                                                  lines are counted
==================== ============================ ========================== ===================

Flush handshake
~~~~~~~~~~~~~~~

``lnk_out_flush`` is high from the link side's reset, and from the moment the link side sees
a core reset, until the handshake below lowers it. It rises at no other time.
The link layer answers by raising ``lnk_in_flush_ack`` once it holds zero credits and its next
write flit and its next expected read flit are the first halves of lines.
When both sides are ready and the link side has sampled the acknowledge high at a ``clk_lnk``
edge, ``lnk_out_flush`` falls at the next edge, and never earlier.
The link layer then lowers ``lnk_in_flush_ack``.
The queues reopen at the ``clk_lnk`` edge after the one at which the link side samples
``lnk_in_flush_ack`` low, however long the acknowledge is held.
``lnk_in_ready`` and the 64 credits start there, and ``sch_ready_*`` once the core side has
seen it.
The egress closes at the edge at which ``lnk_out_flush`` rises and loads no flit from the read
queue from that edge on, so every flit that it sends was read before a core reset could clear
its row.
If the link side closes after the egress has offered the first flit of a line, the egress
completes the line before it stops.
The link side is ready only once the egress has completed such a line, and the link layer must
keep taking the line's flits while ``lnk_out_flush`` is high.
A second flit that is already offered goes out unchanged, since an offered flit is held until
it transfers.
Otherwise the egress sends the line's second flit with ``lnk_out_poison`` high and all-zero
data.

Core reset alone
~~~~~~~~~~~~~~~~

* Both queues are emptied and every pointer restarts at line 0.
  The link side counts the lines it loses and passes the count to the core side's
  ``LOST_LINES`` counter when it next reports ready, or drops it whole on a link reset before
  then (see Link reset alone).
  Lost lines are the write lines filled but not released and the read lines published but
  not drained. A read line completed with a poisoned flit counts as drained, and a write line
  of which only the first flit arrived is dropped without being counted.
* The core side's counters, tags and reservations are cleared.
  Read bursts that arrive after the reset find no tag and are dropped and counted.
* Write and read-modify-write slots that transferred before the reset, up to and including the
  edge at which the core registers take it, still get their write data cycles on
  ``dfi_wrdata_en``, with all-zero half-lines in which every codeword is poisoned, so that DRAM
  never stores a clean codeword that the host did not write.
  The DFI write schedule has no reset for this reason.
  The DFI write output register has no reset either, so the half-line that it loads at the
  edge at which the core registers take the reset is still the slot's own.
  It shifts in idle entries during a reset, which is why a reset must last 32 cycles.
* The scheduler port stays closed for 24 core cycles after the reset ends, and until the link
  side is ready.
* The core's snapshot register has no reset, and a command whose acknowledge has risen is
  carried out whatever core reset follows.
  A command acknowledged at the edge just before the one at which the core registers take the
  reset delivers the cleared counters, because its copy is made at the next edge, after the
  reset has cleared them.
  A command acknowledged earlier delivers the counters as its copy found them.

Link reset alone
~~~~~~~~~~~~~~~~

* The link side's pointers, credits and flit state are cleared.
  A write flit that transfers at the edge at which the link side takes the reset is dropped
  with the write queue. A read flit that transfers there leaves as offered, and its line
  counts as lost, since the core side stops following the drain pointer when ``rst_lnk_n``
  falls.
* The core side closes the scheduler port and lets every accepted slot finish.
  Writes and read-modify-writes complete from the write-queue rows, which the memories keep.
  Read data for read slots are dropped.
  Read-queue rows are written up to the edge at which ``sch_ready_*`` fall. Read data that
  would be written later are dropped and not counted in ``POISONED_READS``.
  Then it counts the lines it loses in ``LOST_LINES`` (write lines filled but not released,
  read lines filled but not drained, and read lines claimed by a slot), clears its pointers
  and maps, and reports ready.
  It finishes only once the link reset has ended.
* A lost-line count of an earlier core reset reaches ``LOST_LINES`` whole or not at all.
  The core side takes it when it sees the link side report ready, where the queues reopen.
  A link reset that falls before then, or less than two ``clk_core`` cycles after, can drop
  the count, and one that falls later leaves it counted.
  The link side keeps the count through the reset and clears it where it next leaves the
  closed state, 32 cycles or more after it stopped reporting ready.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

Only the AHB-Lite registers and the fabric side of the counter handshake are cleared.
A snapshot or clear in progress is abandoned on the fabric side, and no new one starts until
the core side has lowered its acknowledge. The core side carries it out, whole, only if it
takes the request no later than the edge at which the reset reaches the fabric registers (see
Snapshot handshake and BUSY).
The core side lowers it within a few core cycles of the fall of ``rst_fab_n``, well inside the
32 cycles of the reset, so STATUS.BUSY reads 0 from the first transfer after the reset.

A reset of the core and the link together empties both queues with nothing counted.

Error counters and AHB-Lite registers
-------------------------------------

Ten counters of 16 bits are kept on the core side.
They saturate at 0xFFFF and are cleared by the core reset or a clear command.
The fabric side reads them through a snapshot.
A write of CONTROL starts a snapshot, a clear or both, as a request and acknowledge
handshake with the core side.
The core side acknowledges, and two edges later copies every counter into a snapshot register
and clears the counters, if asked.
Events that the counters take at that edge count after the snapshot, in the cleared counters
or in the next snapshot.
The fabric side then copies the snapshot into its counter registers.
Counter registers therefore hold the values of the last snapshot. A read during a clear returns
them unchanged.

Every transfer (NONSEQ or SEQ with ``ahb_hsel`` and ``ahb_hready`` high) gets one wait state:
``ahb_hreadyout`` is low in the cycle after the address phase and high in the next one.
Read data are valid in that second cycle.
Write data are taken at the end of the data phase.
``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored, so the word address alone selects the
register and every access acts on the whole word.

From release 1.1 on, a transfer that no register serves gets the AHB-Lite ERROR response.
These are the disallowed transfers:

* a read or write of a word that holds no register, up to the top of the 4 KB window
* a write of ID, STATUS or a counter, which are read-only
* a read of CONTROL, which is write-only

``ahb_hresp`` is high in both cycles of the data phase of a disallowed transfer, with
``ahb_hreadyout`` low in the first cycle and high in the second, as for every transfer.
A disallowed transfer changes no register and starts no command, and its read data are zero.
Every other transfer is answered OKAY, and ``ahb_hresp`` is low in every cycle that is not in
the data phase of a disallowed transfer, from reset on.
In releases 1.1 and 2.0 a write of CONTROL while STATUS.BUSY is set is allowed: it is ignored
and answered OKAY. From release 2.1 it is refused with the ERROR response (see CONTROL while
BUSY, from release 2.1).
A fabric reset abandons the transfer in progress.
The slave goes on as usual up to the second ``clk_fab`` edge after ``rst_fab_n`` falls (the
first in test mode), and from that edge ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
A reset that falls in either cycle of an ERROR response therefore leaves both cycles whole.
An address phase on the bus in the cycle in which ``rst_fab_n`` falls is still taken at the
next edge, and the ERROR response of such a transfer is cut after its first cycle: the master
sees ``ahb_hresp`` high with ``ahb_hreadyout`` low, and then ``ahb_hreadyout`` high with
``ahb_hresp`` low.
``rst_fab_n`` must therefore also reset the AHB-Lite master.
Release 1.0 answered every transfer OKAY and read unmapped words as zero.

========== =============== ====== ==============================================================
Offset     Name            Access Function
========== =============== ====== ==============================================================
0x000      ID              RO     0x434B_0001 in releases 1.0 to 2.0, 0x434B_0002 from release 2.1,
                                  0x434B_0003 in release 4.0
0x004      CONTROL         WO     bit 0 SNAPSHOT, bit 1 CLEAR. Ignored while STATUS.BUSY is set,
                                  and from release 2.1 refused with the ERROR response
0x008      STATUS          RO     bit 0 BUSY (a command is in progress), bit 1 LANES8 (LANES = 8)
0x040      CORRECTED0      RO     codewords corrected on subchannel 0
0x044      CORRECTED1      RO     codewords corrected on subchannel 1
0x048      UNCORRECTABLE0  RO     uncorrectable codewords on subchannel 0
0x04C      UNCORRECTABLE1  RO     uncorrectable codewords on subchannel 1
0x050      PARITY_ERRORS   RO     write-queue rows with a parity error
0x054      POISONED_WRITES RO     poisoned half-lines written by write and read-modify-write slots
0x058      POISONED_READS  RO     read-queue rows marked poisoned
0x05C      BAD_SLOTS       RO     slots on a line that the queue does not hold or is not free
0x060      UNTAGGED_BURSTS RO     read bursts with no tag
0x064      LOST_LINES      RO     lines dropped by a reset of the other domain
========== =============== ====== ==============================================================

Counter values occupy bits 15 to 0; bits 31 to 16 read as zero.

Snapshot handshake and BUSY
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CONTROL write starts a command when bit 0 or bit 1 of its data is set and BUSY is clear in
the last cycle of its data phase. From release 2.1 it must also not have been refused at its
address phase (see CONTROL while BUSY, from release 2.1).
A write with both bits zero starts nothing and leaves BUSY as it was.
Below, W is the ``clk_fab`` edge that ends the data phase of a write that starts a command,
the edge at which its data are taken.
The handshake takes these steps:

1. At edge W the fabric side raises its request, and BUSY is set.
2. The request crosses to ``clk_core`` through a two-flop synchronizer. At the third
   ``clk_core`` edge after W the core side takes the request and raises its acknowledge. At
   the second edge after that it copies the counters into the snapshot register and clears
   them if asked.
3. The acknowledge crosses back through a two-flop synchronizer. At the third ``clk_fab``
   edge after the acknowledge rises, the fabric side copies the snapshot into the counter
   registers, for a command with SNAPSHOT set, and lowers its request. The snapshot has then
   been stable for at least one ``clk_fab`` cycle.
4. At the third ``clk_core`` edge after the request falls, the core side lowers its
   acknowledge.
5. BUSY falls at the second ``clk_fab`` edge after the acknowledge falls.

Each synchronizer takes a change at the first edge of its clock after the change, as in
simulation.
In silicon a change inside the setup window of the first flip-flop can be taken one edge
later, which adds one cycle of the receiving clock to that step and is not counted below.

The counter registers take the snapshot at edge W + M and BUSY falls at edge W + N, counted in
``clk_fab`` cycles.
Step 2 waits up to one ``clk_core`` period for the first edge after W and step 3 up to one
``clk_fab`` period for the first edge after the acknowledge, so with the periods Tcore and
Tfab

    2 Tcore + 2 Tfab < M Tfab <= 3 Tcore + 3 Tfab

    2 Tcore + Tfab < (N - M) Tfab <= 3 Tcore + 2 Tfab

At the periods of the clock ports (1.000 ns and 2.000 ns) only M = 4 and N = 7 satisfy these,
whatever the phase of the two clocks.
At the DDR5-8800 grade's ``clk_core`` period of 0.909 ns they allow M = 3 or 4 and N = 5, 6
or 7, so only a STATUS read whose address phase is taken by W + 4 is sure to show BUSY set.

A STATUS read returns BUSY as it is in the first cycle of its data phase.
A read whose address phase is taken at edge a therefore shows BUSY set when W <= a < W + N,
and clear when a >= W + N until the next command.
The first transfer after the CONTROL write can be taken at W itself, so a STATUS read right
behind the write always shows BUSY set.
A counter read taken at edge a returns the previous snapshot when a < W + M and the new one
when a >= W + M.
Because M < N, every counter read taken after a STATUS read that shows BUSY clear returns the
new snapshot.

A fabric reset clears the request and BUSY.
The core side lowers its acknowledge at most 2 Tfab + 3 Tcore after ``rst_fab_n`` falls, and
the fabric side samples the acknowledge again once it leaves reset.
After a reset of the required 32 cycles BUSY therefore reads clear from the first transfer,
and it is set again only by a command.
A fabric reset abandons the fabric side of a command in progress and clears the request. The
command bits have no reset and hold their value until the next command starts.
The core side carries a command out only if it takes the request, at the third ``clk_core``
edge after W, no later than the edge at which the reset reaches the fabric registers. It then
copies the counters and clears them if CLEAR is set, at the second edge after the take, and the
next snapshot shows the counters after that. Otherwise it copies and clears nothing. A level
that the fabric side sets where the command starts and the fabric reset clears crosses to
``clk_core`` through a two-flop synchronizer, whose first flip-flop samples it at the take, and
the synchronizer's output makes the choice. When the two edges meet, the choice can go either
way, as for any level that a synchronizer takes, but the command is carried out whole or not at
all. The counter registers read zero after the reset in either case.
A reset that falls and rises between two ``clk_fab`` edges can end while the core side still
holds its acknowledge. The fabric side's synchronized copy of the acknowledge then rises after
the reset and sets BUSY until the copy falls again, and no command can start meanwhile. From
release 2.1, a CONTROL write taken while that copy rises can be answered OKAY and still start
no command. Every reset that spans a ``clk_fab`` edge ends after the acknowledge has fallen.

CONTROL while BUSY, from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 refuses a CONTROL write while a command is in progress, as a disallowed transfer,
so that a driver can tell that its snapshot or clear was dropped. Releases 1.0, 1.1 and 2.0
answer such a write OKAY and ignore it.

Let a be the ``clk_fab`` edge that takes the write's address phase, so that cycle a - 1 is the
address phase and cycles a and a + 1 are the data phase. The write is refused when either
holds:

* STATUS.BUSY is set in cycle a - 1, that is BUSY as the registers hold it just before edge a;
* a command starts at edge a itself, which is the edge that ends the data phase of an earlier
  CONTROL write that starts a command.

BUSY is therefore sampled at edge a, and a command that starts at that same edge counts as
BUSY. The decision is taken at edge a, so it waits neither for the write's own data nor for the
last cycle of its data phase. It does not depend on the write's data: a refused write whose
data bits are both zero is answered ERROR too. When the write is right behind another CONTROL
write, the start of that write's command at edge a depends on that write's data, which are on
``ahb_hwdata`` in cycle a - 1.

A refused write gets the ERROR response over both cycles of its data phase: ``ahb_hresp`` is
high in cycles a and a + 1, with ``ahb_hreadyout`` low in cycle a and high in cycle a + 1, as
for every disallowed transfer. It starts no command and changes no register: the request,
the command, BUSY, the counter registers and every step of the snapshot handshake go on as
if the write had not been made.

A CONTROL write that is not refused is answered OKAY, and it starts its command at edge a + 2
(edge W of the handshake below) when bit 0 or bit 1 of its data is set. BUSY is then clear in
cycle a - 1 and no command starts at edge a. None can start at edge a + 1, which falls inside
the write's own wait state, and only a command sets BUSY, so BUSY stays clear up to edge a + 2.
The check of BUSY in the last cycle of the data phase, which releases 1.0 to 2.0 make, stays.
It can only decide after a fabric reset that falls and rises between two ``clk_fab`` edges
(see Snapshot handshake and BUSY). After any other fabric reset, and the required one lasts 32
cycles, a CONTROL write gets ERROR exactly when BUSY is set in cycle a - 1 or a command starts
at edge a, whatever its data, and every CONTROL write that is answered OKAY and has a data bit
set starts its command.

A STATUS read taken at edge r returns BUSY as it is in cycle r, after edge r. A read that shows
BUSY clear therefore means that BUSY fell by edge r, and a CONTROL write taken at any later edge
is allowed unless a command has started in between.

The cases, cycle by cycle, for a CONTROL write whose address phase is taken at edge a:

=============================================== ================================================
Case                                            Outcome from release 2.1
=============================================== ================================================
BUSY set in cycle a - 1 and falling at edge     refused: ``ahb_hresp`` high in cycles a and
a + 1, inside the data phase                    a + 1, and no command starts at a + 2. Release
                                                2.0 answered OKAY and started the command at
                                                a + 2
BUSY set in cycle a - 1 and falling at edge     refused, as above. Release 2.0 answered OKAY
a + 2, at the end of the data phase             and ignored the write
a write taken at the edge at which BUSY falls   refused, since BUSY is set in cycle a - 1. A STATUS
(BUSY set in cycle a - 1, clear in cycle a)     read taken at edge a would show BUSY clear. A
                                                CONTROL write taken at a + 2, the next edge that
                                                can take one, is allowed
back-to-back CONTROL writes: the first taken    the first is allowed and starts its command at
at a - 2 with BUSY clear and a data bit set,    edge a; the second is refused, since a command
the second taken at a, in the first one's       starts at edge a, and starts nothing. Every further
second data-phase cycle                         CONTROL write is refused until a write is taken
                                                at an edge after BUSY has fallen. If the first
                                                write's data bits are both zero, it starts nothing
                                                and the second is allowed
back-to-back CONTROL writes, the first refused  the second, taken at a, is refused when BUSY is
                                                set in cycle a - 1; it is allowed when BUSY fell
                                                at edge a - 1 or earlier
a STATUS read right behind the CONTROL write,   behind an allowed write that starts a command,
taken at edge a + 2                             BUSY set, as the handshake gives it; behind an
                                                allowed write whose data bits are zero, BUSY
                                                clear; behind a refused write, BUSY as the
                                                handshake in progress leaves it in cycle a + 2,
                                                set unless it fell at edge a, a + 1 or a + 2
``rst_fab_n`` falls in cycle a or a + 1, inside  functional mode: the slave goes on up to the
the ERROR response of a refused write           second ``clk_fab`` edge after the fall, so both
                                                cycles of the ERROR response stay whole; from
                                                that edge ``ahb_hreadyout`` is high, ``ahb_hresp``
                                                low, and the request and BUSY are clear. Test
                                                mode: the reset is taken at the first
                                                ``test_clk`` edge after the fall, so a fall in
                                                cycle a cuts the response after its first cycle.
                                                The refused write starts nothing in either mode
``rst_fab_n`` falls in cycle a - 1, the         functional mode: the write is still taken at edge
address phase of a write that BUSY refuses      a, and its ERROR response is cut after its first
                                                cycle, as for any disallowed transfer (release
                                                1.1). Test mode: the registers are in reset at
                                                edge a and the write is not taken. It starts
                                                nothing in either mode
``rst_fab_n`` falls in cycle a - 1 or a, behind functional mode: the earlier write's command
an allowed CONTROL write that starts its        starts at edge a, and the reset reaches the slave
command at edge a, with the refused write       at edge a + 1 or a + 2. The core side carries the
taken at a                                      command out only if it takes the request by then
                                                (see Snapshot handshake and BUSY): always for a
                                                fall in cycle a, and for a fall in cycle a - 1
                                                only when its third edge after a comes within
                                                one ``clk_fab`` period. Test mode: a fall in
                                                cycle a - 1 keeps the command from starting, and
                                                one in cycle a cancels the command before the
                                                core side takes the request
=============================================== ================================================

Test
----

``test_mode`` selects ``test_clk`` for all three clock trees, so ``clk_core``, ``clk_lnk`` and
``clk_fab`` have no effect while it is high.
With ``scan_en`` low, everything above holds with ``test_clk`` as the clock of all three
domains, except the reset timing given below.
``scan_en`` shifts the 16 chains and enables every clock gate.
The chains are stitched after placement. Each lies inside one clock domain and holds at most
800 flip-flops. The scan flip-flops of the kit have an inverted output, so data invert at every
stage of a chain.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

``test_mode`` also passes each reset pin around its reset synchronizers, so that the tester
controls every reset.
Only the assertion is bypassed.
With ``scan_en`` low, a domain's registers take the reset at the first ``test_clk`` edge after
its pin falls, and the other queue side, which sees that reset through a synchronizer of its
own, sees it at the same edge.
In functional mode the synchronizer's output register passes the reset on at the first edge of
the domain's clock, so everything that a falling reset pin starts happens one edge later.
The release is the same in both modes.
The falling pin clears the synchronizer's two flip-flops, its output register follows them, and
the domain's registers act again from the fourth edge after the pin rises.
The output register is a scan flip-flop, and these edges hold while no scan load has changed it
since the pin last moved.

For a reset pin that falls between ``test_clk`` edges n and n+1, the ports show:

============ ====== =========================================================================
Pin          Edge   Ports after the edge
============ ====== =========================================================================
rst_core_n   n+1    ``sch_ready_*`` low, and the link side has closed: ``lnk_out_flush`` high
                    and ``lnk_in_ready`` low
rst_lnk_n    n+1    ``lnk_out_flush`` high, and ``lnk_in_ready``, ``lnk_in_credit`` and
                    ``lnk_out_valid`` low
rst_lnk_n    n+3    ``sch_ready_*`` low: the core side closes the scheduler port at this edge
                    and not before
rst_fab_n    n+1    ``ahb_hreadyout`` high and ``ahb_hresp`` low. An address phase offered in
                    cycle n is not taken
============ ====== =========================================================================

Where requests meet
-------------------

========================================================= ==========================================================
Case                                                      Outcome
========================================================= ==========================================================
two slots in one cycle                                    impossible; the port takes one slot a cycle
a slot whose resources are taken                          its ready bit is low, so it does not transfer
two slots on one queue line                               the first claims the line, the second is a bad slot
a slot on a line that the queue does not hold or free     bad slot (see line outcomes)
a write slot offered in the cycle that the line's second  not held yet: the core side sees the fill pointer two or
flit is written                                           three core cycles later, so the slot is a bad slot
read data with no tag                                     dropped and counted
a link flit when the queue is full, also in the cycle     ``lnk_in_ready`` is low, so it does not transfer
right after the second flit of the line that fills it
a counter read during a clear                             returns the last snapshot, unchanged
CONTROL written while BUSY                                ignored, and answered OKAY in releases 1.0 to 2.0;
                                                          refused with the ERROR response from release 2.1
a STATUS read right behind the CONTROL write that starts  BUSY set, as the snapshot handshake gives it
a command
a CONTROL write whose data phase spans the fall of BUSY   releases 1.0 to 2.0: starts a command only if BUSY is
                                                          clear in the last cycle of its data phase. Release 2.1:
                                                          refused, since BUSY was set at its address phase
a disallowed transfer (release 1.1)                       ERROR response over both data-phase cycles; no register
                                                          changes, no command starts and the read data are zero
a disallowed transfer right after an allowed one, or the  each transfer gets its own response: the ERROR response
reverse (release 1.1)                                     of the first ends in the cycle in which the next one's
                                                          address phase is taken, and the next one's response
                                                          follows in its own data phase
a disallowed transfer in the first cycle after            answered ERROR like any other
``rst_fab_n`` is released through the synchronizer
(release 1.1)
a fabric reset during an AHB-Lite transfer                the transfer is abandoned, and an ERROR response of a
                                                          transfer taken at the first edge after ``rst_fab_n`` falls
                                                          is cut after its first cycle (release 1.1, see above)
a memory row written and read on the two clocks at once   never happens: a row is read only after the pointer that
                                                          covers it has crossed
a core reset after ``lnk_out_flush`` has fallen, while    the queues stay closed: ``lnk_out_flush`` rises again at
the link layer still holds ``lnk_in_flush_ack`` high      the second ``clk_lnk`` edge after ``rst_core_n`` falls,
                                                          and the flush handshake starts over
a snapshot or clear written while the core side is in     STATUS.BUSY stays set, and the command is carried out on
reset                                                     the cleared counters once the reset has ended
a port access in the first cycle after its reset ends     not accepted: every ready bit and ``lnk_in_ready`` are low
                                                          until the queues reopen. AHB-Lite transfers are accepted
                                                          from the first cycle after ``rst_fab_n`` is released
                                                          through the synchronizer
========================================================= ==========================================================

Deep-queue derivative (release 4.0)
-----------------------------------

Release 4.0 is release 2.2's interface with both queues doubled to 128 lines. Everything in
this document holds for it with the changes below; the specification's section Release 4.0
gives the reasons.

================ ===== ====== ==================================================================
Port             Dir   Width  Change
================ ===== ====== ==================================================================
sch_line         in    7      the queue line, 0 to 127
sch_wq_fill      out   8      write-queue fill pointer as the core side sees it (line and wrap)
sch_rq_drain     out   8      read-queue drain pointer as the core side sees it (line and wrap)
================ ===== ====== ==================================================================

* Queue memory ``ram_1w1r_256x64``: 256 words of 64 bits, with ``wr_addr`` and ``rd_addr``
  8 bits wide. Every other pin and rule is that of ``ram_1w1r_128x64``.
* Write queue and ingress: 128 lines of 2 rows, line L in rows 2L and 2L+1, filled in order 0
  to 127 and round again. A first flit has room while the link side counts fewer than 128
  lines in the queue.
* Credits: after the ingress opens it returns 128 credits, one pulse of ``lnk_in_credit`` each
  cycle, and then one for each line that the core side releases.
* Read queue: 128 lines of two rows and a poison bit for each of the 256 rows. A read-queue
  line is free when it lies at or after the fill pointer and before the drain pointer, as the
  core side sees it, plus 128, and has not been claimed.
* Lost lines: a reset of either domain loses up to 128 lines of each queue, so
  ``LOST_LINES`` can rise by up to 256 in one step. With both queues full it rises by exactly
  256 after a link reset, and by 255 after a core reset, since the egress completes the line
  whose first flit it has offered and that line counts as drained. It stays a 16-bit
  saturating counter.
* ID reads 0x434B_0003.
* The slot timing table, the resources, the line outcomes, the flush handshake and every
  reset rule are release 2.2's.

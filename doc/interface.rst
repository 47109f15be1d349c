Motion estimator interfaces
===========================

The motion estimator (``motion_estimator``) takes the current frame in 8x8
blocks on its pixel input, fetches the previous frame and the previous
frame's vector field through its reference fetch port, and returns one 32-bit
vector word per block on its vector output.  Software sets it up over the
register ring.  Four copies of the candidate-scoring partition
(``candidate_scorer``) sit inside it.  This page gives every port and register,
and every case in which two requests meet on one address or resource, fully
enough to verify the block from its pins.

All core ports are sampled and driven on the rising edge of ``clk``.  Ring
ports use ``ring_clk``.  A transfer on a valid/ready port happens in a cycle in
which both are high.  Once offered, a vector word or a fetch request stays
unchanged on its port until it is taken.  Only a reset withdraws them.  Every
output named "registered" below comes straight from a flip-flop.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``por_n``
     - in
     - 1
     - async
     - power-on reset, active low, asserted only while the frame-buffer
       arbiter is reset too
   * - ``pix_valid``
     - in
     - 1
     - clk
     - pixel beat offered
   * - ``pix_ready``
     - out
     - 1
     - clk
     - pixel beat taken (registered)
   * - ``pix_start``
     - in
     - 1
     - clk
     - beat is row 0 of a frame's first block, low on every other beat
   * - ``pix_data``
     - in
     - 64
     - clk
     - one block row, pixel ``j`` in bits ``8j+7:8j``
   * - ``ref_req_valid``
     - out
     - 1
     - clk
     - fetch request (registered)
   * - ``ref_req_ready``
     - in
     - 1
     - clk
     - request taken by the frame-buffer arbiter
   * - ``ref_req_addr``
     - out
     - 24
     - clk
     - 64-bit word address (registered)
   * - ``ref_rsp_valid``
     - in
     - 1
     - clk
     - response word present
   * - ``ref_rsp_data``
     - in
     - 64
     - clk
     - response word
   * - ``vec_valid``
     - out
     - 1
     - clk
     - vector word offered (registered)
   * - ``vec_ready``
     - in
     - 1
     - clk
     - vector word taken
   * - ``vec_start``
     - out
     - 1
     - clk
     - word is the frame's first block (registered)
   * - ``vec_data``
     - out
     - 32
     - clk
     - vector word (registered)
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ring_clk
     - byte belongs to a frame
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - ring byte to the next node (registered)
   * - ``ring_out_frame``
     - out
     - 1
     - ring_clk
     - frame marker to the next node (registered)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses reset synchronizers for scan, 0 in functional use
   * - ``scan_in``
     - in
     - 20
     -
     - chain inputs, partition ``p`` on bits ``4p+3:4p``, top on ``19:16``
   * - ``scan_out``
     - out
     - 20
     -
     - chain outputs, held low in the RTL

Frame geometry
--------------

A frame is ``W`` blocks wide and ``H`` blocks high (``FRAME_SIZE``), so it has
``8W`` pixels by ``8H`` lines.  A 1080p frame is 240 by 135 blocks.  Block
``(bx, by)`` covers pixels ``8bx`` to ``8bx+7`` of lines ``8by`` to ``8by+7``.
Blocks are processed in raster order.  A 64-bit word of the reference frame
holds pixels ``8x`` to ``8x+7`` of one line, pixel ``8x+j`` in bits ``8j+7:8j``,
so a frame line is ``W`` words.

Pixel input
-----------

The current frame arrives in block order: block 0 row 0 to row 7, then block 1,
and so on in raster order of blocks, ``8WH`` beats a frame.  ``pix_start`` is
high on the first beat of a frame and low on the other ``8WH - 1`` beats,
including rows 1 to 7 of the first block.  The core looks at it only while the
input waits for a frame start.  A source that held it high over the whole first
block would break this rule: if a core reset ended after beats 0 to 2, beat 3
would start a frame five rows out of step.  With the rule kept, such a frame is
dropped whole and the core starts with the next one.

* After a reset, and after the last beat of a frame, the input waits for a frame
  start.  While it waits, ``pix_ready`` is high only when the core is idle (the
  previous frame's last vector word has left and no BIST runs), and it rises
  within three cycles of the core becoming idle.  Beats without ``pix_start``
  are taken and dropped.  The beat with ``pix_start`` starts the frame.  In
  that same cycle the core takes a pending register commit.
* Inside a frame every beat is stored.  ``pix_start`` on a later beat of the
  frame is stored as data and ignored.
* The current-block buffer holds 64 blocks.  ``pix_ready`` is low while it is
  full.
* ``pix_ready`` is low in a cycle in which the buffer reads the SRAM that the
  next beat would be written to (scheduled reads win).  Because ``pix_ready`` is
  registered, the decision is made a cycle ahead.
* ``pix_ready`` is low while the core is in reset, during the field-row clear
  that follows a reset or a BIST run, and while BIST runs.

The order in which beats are stored against the buffer's reads is free to the
design.  What the block sees is only whether ``pix_ready`` was high.

Reference fetch port
--------------------

Requests are 24-bit word addresses.  A request is taken when ``ref_req_valid``
and ``ref_req_ready`` are both high.  Every request gets exactly one response,
``ref_rsp_valid`` high for one cycle with its word, in request order, at least
one cycle after the request was taken.  Responses have no backpressure.

``ref_req_valid`` and ``ref_req_addr`` change only on a rising edge of
``clk``, also across a core reset.  ``por_n`` clears them at once.  A core
reset reaches the request registers through a two-stage synchronizer, so
``ref_req_valid`` falls at the second or third rising edge after ``rst_n``
falls.  Up to then the port can still offer requests for the running frame,
also ones queued after ``rst_n`` fell.  A request taken at any edge, the last ones included, is counted as
outstanding, and its response is dropped (see Resets).

The estimator keeps requests outstanding plus words held in its response buffer
at 24 or fewer, so it never needs to refuse a response.  The full block rate
holds for a round trip of up to 40 cycles from the request handshake to the
response at the pins.

Addresses come from the frame's register set:

.. list-table::
   :header-rows: 1

   * - Word
     - Address
   * - reference pixels, line ``y``, word ``x``
     - ``REF_BASE + y * REF_STRIDE + x``
   * - previous field, block row ``by``, word ``j``
     - ``FIELD_BASE + by * FIELD_STRIDE + j``, ``j`` from 0 to ``ceil(W/2) - 1``

Arithmetic is modulo 2^24.  Word ``j`` of a field row holds the vector word of
block ``2j`` in bits 31:0 and of block ``2j+1`` in bits 63:32.  Only lines
inside the frame are fetched.  The order of requests is free to the design.

Vector output
-------------

One word per block, in raster order of blocks.  ``vec_start`` is high with
block ``(0, 0)``.  The output has two entries, and a block starts only when an
entry is free for its result, so ``vec_ready`` may fall at any time without
loss.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 5:0
     - ``dx``, horizontal vector in pixels
     - signed, -16 to 16
   * - 10:6
     - ``dy``, vertical vector in lines
     - signed, -8 to 8
   * - 18:11
     - ``gain``
     - unsigned 1.7, 0 to 255 (1.0 is 128)
   * - 27:19
     - ``offset``
     - signed, -256 to 255
   * - 31:28
     - ``index``, the winning candidate
     - unsigned, 0 to 11

The system stores each frame's vector words and gives them back as the next
frame's previous field (``FIELD_BASE``), in the layout of the fetch table above.

Register ring
-------------

The ring carries frames of bytes from node to node on ``ring_clk``.  A frame is
six bytes in consecutive cycles with ``ring_in_frame`` high.  A frame begins
where ``ring_in_frame`` rises.  ``ring_out_data`` is free while
``ring_out_frame`` is low.  The estimator is node 1.  It passes every byte on
with one cycle of delay, changed only as follows.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - bit 7 ``ack``, bits 6:5 ``op`` (1 write, 2 read), bits 4:0 ``node``
   * - 1
     - register address (byte address)
   * - 2 to 5
     - data, least significant byte first

A frame is for this node when ``node`` is 1, ``op`` is 1 or 2 and ``ack`` is 0.
The node then sets ``ack`` in byte 0 as it passes.  For a read, bytes 2 to 5
leave with the register's value, read in the cycle in which byte 1 arrives.  A
write takes effect when byte 5 arrives.  A frame that ends before byte 5 writes
nothing.  Bytes after the sixth pass unchanged.  Every frame that is not for
this node passes unchanged.  The rest of a frame that began while the ring was
in reset is neither acted on nor passed on, and ``ring_out_frame`` stays low
until ``ring_in_frame`` has been low.

An address that the table does not list, such as 0x01 to 0x03 inside a
register's word, reads 0 and ignores writes.  Bits outside a register's fields
read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x4D450001
     - constant
   * - 0x04
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``COMMIT``: 1 asks the core to take the register set; bit 1
       ``BIST_START``: 1 starts memory BIST; reads 0
   * - 0x08
     - ``STATUS``
     - R, bit 8 W1C
     - 0
     - bit 0 commit pending, bit 1 core busy with a frame, bit 2 BIST running,
       bit 3 BIST done, bit 4 BIST failed, bit 8 BIST start refused (sticky)
   * - 0x0C
     - ``FRAME_SIZE``
     - RW
     - 0x87F0
     - bits 7:0 ``W`` (1 to 240), bits 15:8 ``H`` (1 to 135)
   * - 0x10
     - ``REF_BASE``
     - RW
     - 0
     - bits 23:0
   * - 0x14
     - ``REF_STRIDE``
     - RW
     - 240
     - bits 15:0, words per line
   * - 0x18
     - ``FIELD_BASE``
     - RW
     - 0
     - bits 23:0
   * - 0x1C
     - ``FIELD_STRIDE``
     - RW
     - 120
     - bits 15:0, words per field row
   * - 0x20
     - ``COST_WEIGHTS``
     - RW
     - 0x0801
     - bits 3:0 SAD weight, bits 11:8 census weight
   * - 0x24
     - ``BIST_RESULT``
     - R
     - 0
     - bits 3:0 failed top SRAM (current block 0 and 1, field row previous and
       current), bits 7:4 failed partition 0 to 3
   * - 0x28
     - ``FRAME_COUNT``
     - R
     - 0
     - bits 15:0, frames finished since the last core reset

``FRAME_SIZE`` to ``COST_WEIGHTS`` form the register set.  Software writes them
and then sets ``COMMIT``.  The ring side then holds a copy of the set, and the
commit stays pending until the core takes that copy at the next frame start.
Writes made while a commit is pending change the ring registers but not the
held copy.  Writing ``COMMIT`` while ``STATUS`` bit 0 reads 1 has no effect.  A
frame that starts with no commit pending runs on the set that the core took
last.  A frame start that falls between two ring writes therefore never sees
half a set.
For example, software commits set A during frame 10 and, before frame 11
starts, writes the reference base of set B.  Frame 11 still runs wholly on set
A.  ``STATUS`` bit 0 shows the pending commit and clears once the core has
taken the copy, so software waits for it before it commits set B.

A ``COMMIT`` reaches the core one ring cycle and up to three core cycles after
byte 5 of its write, and a BIST start up to three core cycles after byte 5.  A
``COMMIT`` whose byte 5 arrives one ring cycle after ``STATUS`` bit 0 clears
takes one ring cycle more.  A frame start or a change of idle within that time
may fall on either side.  Status bits and ``BIST_RESULT`` are passed from the
core through synchronizers, so they lag the core by up to three ring cycles.
``BIST_RESULT`` is stable whenever ``STATUS`` shows BIST done.

A frame ends when its last vector word is taken.  At the next clock edge the
core clears its busy bit (``STATUS`` bit 1) and counts the frame.
``FRAME_COUNT`` follows the core's count within four ring cycles of a frame's
end, also when the next frame starts at once.  A ring reset alone clears the
ring's copy, and the copy is loaded again only at the frame's end or, if the
count is odd or no frame runs, at once.

Block scoring
-------------

For each block the core proposes candidate vectors, scores each against the
reference frame, and picks the cheapest.  With ``c`` the 64 current pixels and
``r`` the 64 reference pixels at the candidate's offset (every sum over the 64
pixels):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - means
     - ``mc = (sum c + 32) >> 6``, ``mr = (sum r + 32) >> 6``
   * - SAD
     - ``sum | c - r - (mc - mr) |``
   * - census
     - count of pixels where ``(c > mc) != (r > mr)``
   * - cost
     - ``sad_weight * SAD + census_weight * census`` (19 bits)
   * - numerator
     - ``n = 64 * sum c*r - sum c * sum r``
   * - denominator
     - ``d = 64 * sum r*r - (sum r)^2``
   * - gain
     - 128 if ``d < 4096``; else 0 if ``n <= 0``; else 255 if ``n >= 2d``;
       else ``floor(128 n / d)``
   * - offset
     - ``mc - mr`` if ``d < 4096``; else ``mc - ((gain * mr + 64) >> 7)``;
       then limited to -256 to 255

The winner has the lowest cost, and the lowest candidate index among equal
costs.  Its vector, gain, offset and index form the vector word.

Candidates
----------

Twelve candidates a block at 8 pixel columns a partition.  Each is a predictor
vector, plus an update for indices 7 to 11, then limited as below.

.. list-table::
   :header-rows: 1

   * - Index
     - Predictor
     - Update
   * - 0
     - zero
     -
   * - 1
     - winner of block ``(bx-2, by)``
     -
   * - 2
     - current field, ``(bx, by-1)``
     -
   * - 3
     - current field, ``(bx+1, by-1)``
     -
   * - 4
     - current field, ``(bx-1, by-1)``
     -
   * - 5
     - previous field, ``(bx, by)``
     -
   * - 6
     - previous field, ``(bx+2, by)``
     -
   * - 7
     - as index 1
     - ``U[s[2:0]]``
   * - 8
     - as index 2
     - ``U[s[5:3]]``
   * - 9
     - as index 3
     - ``U[s[8:6]]``
   * - 10
     - as index 5
     - ``U[s[11:9]]``
   * - 11
     - as index 6
     - ``U[s[14:12]]``

A predictor whose block lies outside the frame (or above row 0) is the zero
vector.  The current field is the winners of this frame.  The previous field is
the fetched one.  A predictor takes ``dx`` from bits 5:0 and ``dy`` from bits
10:6 of the vector word, sign-extended.

``U`` is the update table: (1, 0), (-1, 0), (0, 1), (0, -1), (2, 0), (-2, 0),
(1, 1), (-1, -1), as (dx, dy).  ``s`` is a 16-bit Galois LFSR, set to 0xACE1 at
each frame start.  After the candidates of a block are formed it steps once:
``s = (s >> 1) ^ (s[0] ? 0xB400 : 0)``.

Each candidate is limited first to the search range, ``dx`` to -16..16 and
``dy`` to -8..8, and then to the frame, ``dx`` to ``-8bx .. 8(W-1-bx)`` and
``dy`` to ``-8by .. 8(H-1-by)``.

At 4 pixel columns a partition the block has eight candidates:

.. list-table::
   :header-rows: 1

   * - Index
     - Predictor
     - Update
   * - 0 to 2
     - as at 8 columns
     -
   * - 3
     - previous field, ``(bx, by)``
     -
   * - 4
     - current field, ``(bx+1, by-1)``
     -
   * - 5
     - as index 1
     - ``U[s[2:0]]``
   * - 6
     - as index 2
     - ``U[s[5:3]]``
   * - 7
     - as index 3
     - ``U[s[8:6]]``

Candidate ``k`` is scored by partition ``k mod 4`` in its slot ``k div 4``.

Resets
------

All three resets are asserted asynchronously and released through a two-stage
synchronizer in each domain that they reach.  ``por_n`` resets both domains and
is the only reset that clears the count of outstanding fetches, so it must be
asserted only together with a reset of the frame-buffer arbiter, when no
response can arrive for an earlier request.  ``rst_n`` and ``ring_rst_n`` may be
asserted in any order and overlap, since neither, alone or together, changes
the count.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - core reset (``rst_n``)
     - clears the pipelines, the current-block buffer, the response buffer, the
       vector output and BIST state; clears both field rows after release
       (256 cycles); keeps the register set that the core took last and the
       count of outstanding fetches; stops fetch requests at the second or
       third clock edge
   * - ring reset (``ring_rst_n``)
     - returns the ring registers to their reset values, clears a pending
       commit and a BIST start on its way; the core keeps its set and runs on
   * - both together
     - the effects of each, and nothing more: the core keeps its set and the
       outstanding count
   * - power-on reset (``por_n``)
     - all of the above, and the core's set returns to the reset values and the
       outstanding count to zero

While the core is in reset, and until its field-row clear ends, ``pix_ready``
and ``vec_valid`` are low, and ``ref_req_valid`` is low from the third clock
edge after ``rst_n`` falls.  Fetch responses may still arrive for requests made
before the reset.  They count the outstanding fetches down and are dropped, and
no new request leaves until the count is zero.  For example, with 20 fetches
outstanding, a ring reset followed by an overlapping core reset drops all 20
responses, whenever they arrive, before the first request of the next frame
leaves.  While the ring is in reset, ``ring_out_frame`` is low and ring frames
are not acted on.

A ring reset that falls within two core cycles of a frame start can still let
that frame take the commit that it cleared.  The copy that it takes is then the
one that software committed.

Memory BIST
-----------

The core is idle from a reset, or from the moment that a frame's last vector
word is taken, until the next beat with ``pix_start`` is taken, while no BIST
run or field-row clear is under way.  A pause of the pixel input inside a frame
is not idle, even when every block received so far has its vector out and no
fetch is outstanding, because the window banks and the field rows still hold
data that the frame's later blocks use.

Writing ``BIST_START`` while the core is idle runs a March C- test of every
SRAM through its BIST port at the core clock: the four top SRAMs and the two
window banks of each partition.  At any other time the start is refused and
sets ``STATUS`` bit 8.  A start written while the core is in reset is refused
when the reset ends.  From the start until one cycle after the SRAMs' BIST
enable falls, and through the field-row clear that follows, the core is busy:
``pix_ready`` and ``ref_req_valid`` are low and no block starts.  A pixel beat
offered in that time waits.  The results go to ``BIST_RESULT`` and ``STATUS``,
where bit 2 falls and bit 3 rises when the March test ends, before the
field-row clear.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - window bank, each partition
     - a candidate read and a window write
     - never in one cycle: writes go only in the cycles that the block
       schedule leaves free, and only to a word column that no block in flight
       reads
   * - current-block SRAM
     - a scheduled read and a pixel write
     - the read wins, ``pix_ready`` is low in that cycle
   * - current field row
     - the read of entry ``bx+1`` for block ``bx`` and the write of a winner
     - entry ``e`` is read once a row, while forming block ``e-1``, before the
       winner of block ``e`` is written
   * - previous field row
     - a candidate read and the next row's fetch
     - the next row's fetch starts after the last block of the row has
       finished
   * - response buffer
     - responses across a core reset
     - dropped until the outstanding count is zero
   * - core register set
     - ring writes and a frame start
     - the frame takes the whole committed copy or none of it
   * - SRAMs
     - BIST and traffic
     - BIST starts only when idle, and traffic waits until it ends

Partition ports
---------------

Every partition port is registered at its pin, in both directions.  Cycles
below are counted at the partition's pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, core reset (synchronized again inside)
   * - ``blk_start``
     - in
     - 1
     - one-cycle pulse, a block starts
   * - ``blk_x``
     - in
     - 8
     - block column ``bx``, with ``blk_start``
   * - ``win_valid``, ``win_bank``, ``win_addr``, ``win_data``
     - in
     - 1, 1, 8, 64
     - window write
   * - ``cur_valid``, ``cur_row``, ``cur_data``
     - in
     - 1, 3, 64
     - one row of the next block
   * - ``cand_valid``, ``cand_slot``, ``cand_dx``, ``cand_dy``, ``cand_index``
     - in
     - 1, 2, 6, 5, 4
     - one candidate of the next block, ``dy`` relative to the block
   * - ``cfg_sad_weight``, ``cfg_census_weight``
     - in
     - 4, 4
     - cost weights, static during a frame
   * - ``score_valid``
     - out
     - 1
     - one-cycle pulse, the block's best is on the score ports
   * - ``score_cost``, ``score_dx``, ``score_dy``, ``score_gain``,
       ``score_offset``, ``score_index``
     - out
     - 19, 6, 5, 8, 9, 4
     - this copy's best candidate of the block
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, run March C- on both window banks
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - levels, set at the end of a run, cleared by the next start
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan, outputs held low in the RTL, and in the layout while ``scan_en``
       is low

The window of a block row is 24 lines by 16 words.  Line ``l`` is frame line
``8by - 8 + l``.  Word column ``w`` holds frame word ``x`` with ``x mod 16 =
w``.  Word ``w`` of line ``l`` lies in bank ``(w + l) mod 2`` at address ``8l +
(w div 2)``.  A write on the pins in cycle ``t`` is seen by every read that the
schedule places after ``t``.

A block starts with ``blk_start`` in cycle ``B``.  Its candidates and its eight
current rows arrive after the previous block's ``blk_start`` and before ``B``,
in any order.  At 8 pixel columns the block reads the banks in the cycles
``B + 16k + r`` (candidate slot ``k`` from 0 to 2, row ``r`` from 0 to 7), as
counted at the pins, and at 4 columns in the cycles ``B + 32k + j`` (``k`` from
0 to 1, ``j`` from 0 to 15).  A window write may use any other cycle.  Blocks
start at least 48 cycles apart (64 at 4 columns).  ``score_valid`` follows
``blk_start`` after a fixed number of cycles, ``SCORE_LATENCY`` in the
partition's package, the same for every copy.  Among a copy's candidates of
equal cost, the lower slot wins.

The candidate for slot ``k`` reads, for block row ``r``, window line ``r + dy +
8`` at pixels ``8bx + dx`` to ``8bx + dx + 7``: bytes ``s`` to ``s + 7`` of the
pair of words ``x = (8bx + dx) div 8`` and ``x + 1``, with ``s = (8bx + dx) mod
8``.

Releases
--------

Release 1.2 is ECO 1 on release 1.1.  It changes the flat limit of the gain
and offset fit (Block scoring) and the value of ``ID`` (Register ring), and
nothing else.  The sections above give release 1.1's values.

.. list-table::
   :header-rows: 1

   * - Release
     - Flat when
     - ``ID``
   * - 1.1
     - ``d < 4096``
     - 0x4D450001
   * - 1.2 (ECO 1)
     - ``d < 16384``
     - 0x4D450002
   * - 2.0 (150 MHz grade)
     - ``d < 16384``
     - 0x4D450002

Release 2.0 is release 1.2 at a clock of up to 150 MHz.  Its ports and
registers behave as release 1.2's, with one difference: a block's winner is
registered one cycle later (66 cycles after the block's first window read),
so its vector word is offered one cycle later.  Where a block start waits for
room in the vector output, it can start a cycle later for the same reason.
The words, their order and the 48-cycle block slot are unchanged.  Software
cannot tell the two releases apart, since both read ``ID`` 0x4D450002.

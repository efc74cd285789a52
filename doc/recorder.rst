Post-mortem buffer and transient recorder
=========================================

Both units keep the front end's result ``e`` of every bunch, the value that
the filter bank writes into the history, as one 16-bit record per bunch per
turn. The post-mortem buffer holds the last 32 turns in block RAM and freezes
when the unit mutes. The transient recorder streams the same records into the
64 MB SDRAM as a circular buffer and stops a set number of turns after a
trigger. The host reads both with block reads while they are stopped.

Records and words
-----------------

A record is taken at the ADC-side label, in the cycle in which the front end
presents ``history_data`` for the history write. Two records of neighbouring
buckets share one 32-bit word, bucket ``2 p`` in bits 15:0 and bucket
``2 p + 1`` in bits 31:16, so a turn is 500 words. Both units count turns from
bucket 0, and a turn is only ever stored whole or marked incomplete.

.. list-table:: Address map of the frozen data
   :header-rows: 1

   * - Address
     - Contents
   * - 0x100000 + 500 t + p
     - post-mortem word ``p`` (0 to 499) of turn ``t``, 0 the oldest and 31
       the newest, 16,000 words
   * - 0x800000 + 500 t + p
     - recorder word ``p`` of turn ``recorder_window + t``, counted from the
       oldest turn kept, up to 8,388,000 words (16,776 turns)

Post-mortem buffer
------------------

The buffer (``lfb_post_mortem``, bunch domain) is one RAM of 16,384 words of
39 bits (32 data bits and SECDED), in 32 slots of 512 addresses of which 500
are used. A slot counter of five bits in three copies (copy-and-repair, like
the labels) names the slot being written and steps at every bucket 0.

While recording, the unit holds the record of an even bucket and writes the
pair at the odd bucket through port A, so every word is rewritten every 32
turns and needs no sweep. When the voted mute rises, the buffer records to the
end of that turn and then freezes, so the newest turn holds the moment of the
mute and every turn is whole. A bunch reset freezes it at once, and the turn
in progress is then marked incomplete: its words from the reset on still hold
the turn 32 turns older. The buffer starts recording again at the first bucket
0 after the mute has cleared, which happens only when the host re-arms.

While frozen, port B serves the host reads first and the sweep in every other
cycle. The sweep pointer (14 bits in three copies) reads one address per free
cycle, and a word with a single error is written back corrected through port A,
which is otherwise idle while frozen. A full pass takes 16,384 cycles plus one
cycle per host read and per write-back, about 164 us. A double error on any
read raises the RAM double-error cause, and a host read that finds one answers
``RAM_ERROR``.

The slot counter, the frozen flag and the incomplete mark take only the bunch
power-on reset, so the data of the turns before a bunch reset stay readable.
The RAM's ports follow the rules of every bunch-domain block RAM (feedback
processor specification, Resets).

.. list-table:: Ports of ``lfb_post_mortem``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_bunch``
     - in
     - bunch clock
   * - ``bunch_reset``, ``bunch_reset_copies[2:0]``
     - in
     - voted reset for the datapath registers, registered reset of each copy
   * - ``bunch_power_on_reset_copies[2:0]``
     - in
     - clears the slot counter, the frozen flag and the incomplete mark
   * - ``record_label`` (``label_t``), ``record_valid``, ``record_value[15:0]``
     - in
     - the record and its ADC-side label, valid for buckets 0 to 999
   * - ``mute_copies[2:0]``
     - in
     - the three copies of the mute latch
   * - ``read_strobe``, ``read_word[13:0]``
     - in
     - one-cycle read request for word ``500 t + p`` of the address map
   * - ``read_done``, ``read_status`` (``table_status_t``), ``read_data[31:0]``
     - out
     - one-cycle answer. ``TABLE_REFUSED`` while recording or for a word
       above 15,999
   * - ``frozen_copies[2:0]``, ``newest_slot[4:0]``, ``incomplete``
     - out
     - state for the ``post_mortem_status`` register
   * - ``sec``, ``ded_a``, ``ded_b``, ``ded_c``
     - out
     - single error corrected, double error seen by each copy of the check

Transient recorder
------------------

The recorder has three parts. The writer in the bunch domain pairs the records
and pushes one word per two bunch cycles into the recorder FIFO, 1,024 words
of 39 bits in block RAM with Gray pointers in three copies. The SDRAM
controller in the sdram domain pops the FIFO and writes the words in full-page
bursts, refreshes the SDRAM and serves the host's reads once the recorder has
stopped. The recorder state (running, stop count, newest turn) lives in three
copies on each side of the FIFO.

The SDRAM keeps ``RECORDER_TURNS`` = 33,554 turns of 500 words, turn ``n`` of
the circular buffer at word ``500 n``, so 216 words at the top are never
written. The writer starts at a bucket 0 and pushes whole turns. When a
trigger arrives, the recorder counts ``recorder_post_turns`` more whole turns
and then stops pushing. The triggers are any mute cause (a rise of the voted
mute) and a write to ``recorder_trigger``. A bunch reset stops the writer at
once, and that turn is marked incomplete. The controller stops once it has
written the last pushed word, and ``recorder_status`` then gives the newest
whole turn and whether the buffer has wrapped. A write to ``recorder_start``
clears the buffer's bookkeeping and starts again at the next bucket 0.

Each side of the FIFO checks every word that it reads. The reader corrects the
words that it pops and sweeps the occupied words that it owns in its idle
cycles, and the writer rewrites the free words in its own idle cycles, so no
side writes a word that the other side owns (feedback processor
specification, Scrub periods). A double error raises the RAM double-error
cause. A reset of either side clears both pointers, and a reset of the sdram
domain stops the recorder.

SDRAM controller
~~~~~~~~~~~~~~~~

The controller (``lfb_sdram``) drives a 32-bit single data rate SDRAM of
512 Mbit (4 banks of 8,192 rows of 512 words) at 100 MHz from ``clk_sdram``. The
part is not chosen, so its timing is an assumption taken from the data sheets
of generic parts of this size and speed, and every figure below is marked so.
The model in the testbench checks the same figures.

.. list-table:: Assumed SDRAM timing at 100 MHz
   :header-rows: 1

   * - Parameter
     - Value
     - Cycles
   * - power-up wait with CKE high and NOP
     - 200 us
     - 20,000
   * - ``tRP``, precharge to active or refresh
     - 20 ns
     - 2
   * - ``tRCD``, active to read or write
     - 20 ns
     - 2
   * - ``tRAS``, active to precharge
     - 42 ns to 100 us
     - 5 to 10,000
   * - ``tRC``, active to active in one bank
     - 63 ns
     - 7
   * - ``tRFC``, refresh to any command
     - 70 ns
     - 7
   * - ``tWR``, last write data to precharge
     - 20 ns
     - 2
   * - ``tMRD``, mode register to any command
     - 2 cycles
     - 2
   * - CAS latency
     - 3
     - 3
   * - refresh
     - 8,192 in 64 ms, at most 7.8 us apart on average
     - 780

The power-up sequence is the wait, a PRECHARGE ALL, eight AUTO REFRESH
commands and a LOAD MODE REGISTER with full-page bursts, sequential order, CAS
latency 3 and burst writes. The controller then refreshes every 760 cycles,
which leaves 20 cycles for a burst to end. A write burst opens the row of its
address (ACTIVE), issues WRITE with the first word after ``tRCD`` and streams a
word per cycle from the FIFO up to the end of the page, until the FIFO runs
empty, or until a refresh is due. It ends with BURST TERMINATE, waits ``tWR``
and precharges. A read burst does the same with READ and returns its words
three cycles after each command cycle.

.. list-table:: Pins of the SDRAM
   :header-rows: 1

   * - Pin
     - Use
   * - ``sdram_clk``
     - ``clk_sdram`` forwarded through an ODDRX1F, inverted, so the SDRAM
       samples in the middle of each command cycle
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_addr[12:0]``,
       ``sdram_dqm[3:0]``
     - from output registers in the I/O cells, loaded from the voted command
   * - ``sdram_dq[31:0]``
     - output and enable registers in the I/O cells, read data registered
       in the I/O cells

Every output register is loaded at a rising edge of ``clk_sdram``, and the
SDRAM takes the command at the next falling edge, where ``sdram_clk`` rises.
Write data is on ``sdram_dq`` in the cycle of its WRITE and in each following
cycle of the burst, with ``sdram_dqm`` low. DQM is high in every other cycle
except those of a read. The input registers take the read word at the rising
edge of ``clk_sdram`` four cycles after the READ left the output registers,
which is half a cycle after the SDRAM clock edge at which CAS latency 3 ends.
With the board's clock and data delays of a few nanoseconds the word is valid
there, but a model without delays must keep it on ``sdram_dq`` over that
rising edge.

Recorder ports
~~~~~~~~~~~~~~

``lfb_recorder`` is the whole unit. It holds the writer, the FIFO, the SDRAM
controller and a small control-domain part that keeps ``recorder_post_turns``
and ``recorder_window`` and answers the host. Its types are in
``lfb_recorder_pkg``.

.. list-table:: Ports of ``lfb_recorder``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_bunch``
     - in
     - bunch clock
   * - ``bunch_reset``, ``bunch_reset_copies[2:0]``
     - in
     - voted reset for the FIFO's write side and the record registers,
       registered reset of each writer copy
   * - ``record_label`` (``label_t``), ``record_valid``, ``record_value[15:0]``
     - in
     - the record and its ADC-side label, as at the post-mortem buffer
   * - ``mute_copies[2:0]``
     - in
     - the three copies of the mute latch, a rise of their vote triggers
   * - ``clk_sdram``
     - in
     - SDRAM clock, 100 MHz
   * - ``sdram_reset``, ``sdram_reset_copies[2:0]``
     - in
     - voted reset for the FIFO's read side and the pin registers, registered
       reset of each controller copy
   * - ``clk_control``
     - in
     - control clock, 50 MHz
   * - ``control_reset``, ``control_reset_copies[2:0]``
     - in
     - voted reset for the request crossing, registered reset of each copy of
       the control part
   * - ``control_power_on_reset_copies[2:0]``
     - in
     - clears ``recorder_post_turns`` and ``recorder_window``
   * - ``request_copies[2:0]``, ``request`` (``recorder_request_t``)
     - in
     - one-cycle request from each register bank copy, and the voted request
   * - ``request_busy``
     - out
     - high from a request to its answer, a request while busy is ignored
   * - ``response_done``, ``response`` (``recorder_response_t``)
     - out
     - one-cycle answer with status and read data, exactly one per request
   * - ``sec``, ``ded_copies[2:0]``
     - out
     - single error corrected and double error seen by each copy of the
       check, on ``clk_sdram``, each double-error flag held for three cycles
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
       ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[1:0]``,
       ``sdram_addr[12:0]``, ``sdram_dqm[3:0]``
     - out
     - SDRAM pins
   * - ``sdram_dq[31:0]``
     - inout
     - SDRAM data pins

A request names one register (``register_index``, the register address minus
0x10) or, with ``RECORDER_BLOCK``, one word of the recorder's block-read
window (``word``, the address minus 0x800000). ``write`` and ``data`` give a
write. The answer has one of three statuses.

.. list-table:: Answers of the host port
   :header-rows: 1

   * - Status
     - Given for
   * - ``RECORDER_OK``
     - a done read, write, start or trigger, and a block-read word in ``data``
   * - ``RECORDER_REFUSED``
     - a write above 33,553, a write of ``recorder_post_turns`` while running,
       a start while running, while the SDRAM is not ready or while the bunch
       domain is in reset, a block read unless stopped, a word at or above
       8,388,000, a write to a read-only register or a read of a write-only one
   * - ``RECORDER_NOT_READY``
     - any request but those of ``recorder_post_turns`` and
       ``recorder_window`` while the sdram domain is in reset or in the first
       cycles after it, as at every request crossing

The two configuration registers are answered in the control domain within two
cycles. Every other request crosses to the sdram domain and back, and a block
read also waits for the SDRAM, at most a refresh and one READ, so a word is
answered within about 40 control cycles.

Registers
---------

.. list-table:: Post-mortem and recorder registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000010
     - ``post_mortem_status``
     - R
     - bit 0 frozen, bit 1 newest turn incomplete, bits 12:8 newest slot
   * - 0x000011
     - ``recorder_status``
     - R
     - bit 0 running, bit 1 stopped, bit 2 wrapped, bit 3 newest turn
       incomplete, bit 4 SDRAM ready, bits 31:16 reserved
   * - 0x000012
     - ``recorder_newest``
     - R
     - newest whole turn in the circular buffer, 0 to 33,553
   * - 0x000013
     - ``recorder_post_turns``
     - RW
     - turns recorded after a trigger, 0 to 33,553, write refused while
       running
   * - 0x000014
     - ``recorder_start``
     - W
     - any write starts the recorder, refused while running or while the
       SDRAM is not ready
   * - 0x000015
     - ``recorder_trigger``
     - W
     - any write triggers the recorder (cause host), done and ignored while
       stopped
   * - 0x000016
     - ``recorder_window``
     - RW
     - first turn of the recorder's block-read window, counted from the oldest
       turn kept, 0 to 33,553

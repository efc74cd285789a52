Register path
=============

The register path connects the RGMII pins to the register bank. Frames come in
on ``rgmii_rxc`` and are written into a receive buffer. The register engine in
``clk_eth_tx`` takes them in arrival order, answers ARP and ICMP echo, runs the
register protocol of the interface specification (Feedback processor interface,
sections Datagram format and Sessions and ordering) and builds every reply in a
transmit buffer, from which the transmitter sends it. Each register operation
crosses to ``clk_control`` on its own and is executed by the register bank
(``lfb_register_bank``), which holds the configuration.

The PHY adds the RGMII clock delays, so the receive data is captured with
IDDRX1F on ``rgmii_rxc`` (which reaches the clock network through general
routing) and the transmit data and ``rgmii_txc`` leave through ODDRX1F on
``clk_eth_tx`` edge-aligned. We assume that IDDRX1F gives the rising-edge
sample on Q0 and the following falling-edge sample on Q1, so a byte is
``{Q1, Q0}`` of the data pins and RX_DV is Q0 of ``rgmii_rx_ctl``. MDC is held
low and MDIO is released, so the PHY runs from its strapping at 1000 Mb/s.

Receive
-------

The receive MAC (``lfb_mac_rx``) waits for the preamble and SFD and writes
every following byte into the next free slot of the receive buffer, starting at
slot offset 4. Three copies of the frame checker run on the same byte stream
and each checks, while the bytes arrive:

* the FCS (CRC-32 residue ``0xdebb20e3`` over the frame and its FCS),
* the destination (our MAC address, or broadcast for ARP),
* for ARP, a request (operation 1) for our IPv4 address,
* for IPv4, version 4 with a 20-byte header, no fragment (MF clear, offset 0),
  our address, the header checksum, and a frame long enough for the total
  length,
* for ICMP, an echo request (type 8, code 0),
* for UDP, destination port 19526, a UDP length that matches the IPv4 length
  and, when the checksum is not 0, the checksum over the pseudo-header.

Each copy takes the received byte through a register of its own, one cycle
after the capture register, so that each of the three can be placed near its
band. The checks are registered stages that run every cycle, and each copy takes its
verdict in the cycle after RX_DV falls, when the last of them (the checksum
folds and the FCS compare) has settled. A copy that finds the frame good then
writes a descriptor into the first three bytes of the slot (kind, then a
16-bit length: the UDP payload length, or the IPv4 total length for ICMP),
starting two cycles after RX_DV falls, and advances its copy of the slot
pointer in the next cycle, which is when the last descriptor byte reaches the
EBR. A frame that fails any check, carries RX_ER, or runs past the slot (1,020
bytes with the FCS) is simply never committed, so the slot is reused. Frames
that arrive while all four slots are full are dropped whole. ICMP echo
requests are therefore answered up to an IPv4 total length of 1,002 bytes.

The slot pointers are Gray counters of three bits (four slots) held in three
copies on each side (``filled`` in ``rgmii_rxc``, ``released`` in
``clk_eth_tx``). Each copy crosses through its own synchronizer and is used by
the matching copy on the far side.

Register engine
---------------

The engine handles one frame at a time. A UDP datagram goes through the
protocol pipeline of the interface specification: PARSE (read the header, check
the format, classify), EXECUTE (send each operation to the control domain and
write its status and data into the build buffer), COMMIT (store ``L`` and, for
an open, ``S`` and the nonce, and swap the two reply buffers). COMMIT waits
while the transmitter is busy with any reply, including the gap after it, and
that is the only stall of the pipeline. Waiting only while the cache itself is
sent is not enough, because a reply that is still pending or in its gap can
name the buffer that the swap hands to the next EXECUTE (the protocol model
check found this case). The wait lasts at most one longest reply. Every path
from COMMIT to the next EXECUTE also passes the wait before a post, so here the
COMMIT wait is a second guard, and a copy of the engine without it passes the
testbench as well. A repeat is answered by posting the cache buffer, and a
NO_SESSION, STALE or MALFORMED reply is built in a separate header-only slot,
so neither touches the cache. The next datagram is parsed only after COMMIT or
after the reply of a datagram that executes nothing has been posted. Besides
COMMIT, the engine waits for the transmitter before it posts a reply and before
it rewrites the misc slot, and neither wait reads or writes protocol state.

A datagram is MALFORMED, and nothing in it executes, when its version is not 1,
it has more than 64 operations, its length is not 20 plus 12 per operation, an
opcode is unknown, a write or read has a count other than 1, a block read has a
count outside 1 to 224, the reads add up to more than 224 words, or an open has
a session other than 0. This check is done before the session rules. A UDP
payload shorter than 20 bytes is dropped without a reply.

.. list-table:: Engine steps
   :header-rows: 1

   * - Step
     - Work
     - Next
   * - ``S_START``, ``S_CLOSE_SEND``, ``S_CLOSE_WAIT``
     - after a reset, send a CLOSE to the control domain so that ``S`` is 0
     - ``S_IDLE``
   * - ``S_IDLE``
     - wait for a committed slot, read its descriptor
     - ``S_DISPATCH``
   * - ``S_DISPATCH``
     - choose by kind
     - ARP, ICMP, UDP header read, or release
   * - ``S_VALIDATE``, ``S_CHECK_NEXT``
     - format checks, one pass over the operations
     - ``S_CLASSIFY`` or a MALFORMED reply
   * - ``S_CLASSIFY``
     - rules 1 to 5 of the protocol
     - open, repeat, header-only reply, or execute
   * - ``S_OPEN_SEND``, ``S_OPEN_WAIT``
     - OPEN to the control domain, which returns the new ``S``
     - ``S_EXEC_BEGIN``
   * - ``S_EXEC_BEGIN`` to ``S_OP_NEXT``
     - fetch each operation, one access per word, reply data and operation
       header into the build buffer
     - ``S_FINISH``
   * - ``S_FINISH``, ``S_FINISH_ETH``
     - datagram header, then the Ethernet, IPv4 and UDP headers
     - ``S_COMMIT``
   * - ``S_COMMIT``
     - wait until the transmitter is idle, swap, store ``L``, ``S`` and the nonce
     - ``S_POST_CACHE``
   * - ``S_SHORT_WAIT``, ``S_SHORT_ETH``
     - header-only reply into the misc slot
     - ``S_POST_IDLE``
   * - ``S_ARP_WAIT``, ``S_ICMP_WAIT``
     - reply built in the misc slot from the request
     - ``S_POST_IDLE``
   * - ``S_POST_IDLE``, ``S_POST``
     - hand the slot and length to the transmitter
     - ``S_RELEASE``
   * - ``S_RELEASE``
     - advance ``released``
     - ``S_IDLE``
   * - ``S_JOB_READ``, ``S_JOB_WRITE``
     - one byte of a header, copy or check pass, with a level handshake to the
       buffer ports
     - the step that started the job

The ICMP echo reply is the request with the addresses swapped, type 0 and the
checksum updated incrementally (the type word drops by ``0x0800``). The IPv4
header of a register reply has TTL 64, DF set, identification 0, and a UDP
checksum of 0.

Crossing to the control domain
------------------------------

Each access is one ``tmr_request_crossing`` transaction with the payload
``access_request_t`` (kind, 24-bit address, 32-bit data) and the answer
``access_response_t`` (status, data). The kinds are WRITE, READ, OPEN (the
bank increments the session counter and returns the new ``S``) and CLOSE
(``S`` becomes 0). A block read is sent as one READ per word. When the
crossing is not ready (either side in reset) the operation gets NOT_READY
without being sent, and a request lost to a reset in flight also ends as
NOT_READY.

The engine keeps its own copy of ``S``. It takes it from the answer of the
OPEN at COMMIT and a reset of eth_tx clears it at once, so PARSE never reads a
value in flight from the control domain. A copy synchronized from the bank
would lag by a few cycles in both directions: right after an open the next
request could still meet the old ``S``, and right after an eth_tx reset a
request could meet the old ``S`` with ``L`` already lost and so execute an old
sequence number again. The bank's ``S`` serves the ``session`` register and is
cleared when the bank sees the eth_tx reset and by the CLOSE that the engine
sends after it.

Transmit
--------

The transmitter (``lfb_mac_tx``) sends a posted slot with preamble, padding and
FCS. Each copy holds the frame position, the slot and the length. The position
is 0 while the transmitter is idle, becomes 1 when a post is seen, and returns
to 0 after the gap. With ``P`` the length padded to 60 bytes, the positions
are:

.. list-table::
   :header-rows: 1

   * - Position
     - Byte
   * - 1 to 7
     - ``0x55``
   * - 8
     - ``0xd5``
   * - 9 to 8 + ``P``
     - frame byte, or 0 beyond the length
   * - 9 + ``P`` to 12 + ``P``
     - FCS
   * - 13 + ``P`` to 24 + ``P``
     - gap, ``busy`` still asserted

The byte of position ``p`` is on ``tx_data`` in the cycle after ``p``. The
output stage decodes the phase of the next byte (preamble, SFD, data, payload,
FCS) from the voted position and registers it one cycle early, against bounds
that it registers from the voted length. Each copy registers its own buffer
read, and the voted byte is registered once more before it is used, so the
read is issued six cycles ahead of its byte (position 3 for the first frame
byte): one cycle in the copy, the four cycles of the buffer and one after the
vote.

Buffers
-------

Both buffers hold one byte per word with the SECDED code of the interface
specification (section SECDED code), 13 bits per word, and are read with a
latency of four cycles (port register, EBR address register, EBR output
register, register after correction). The port register holds the enable,
write, address and code of each copy in front of the vote, so a write also
reaches the EBR one cycle after it is issued.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Words
     - Slots
     - Port A
     - Port B
   * - Receive
     - 4,096
     - 4 of 1,024 (descriptor, then the frame)
     - ``rgmii_rxc``, MAC writes, owns the free slots
     - ``clk_eth_tx``, engine reads, owns the committed slots
   * - Transmit
     - 6,144
     - 3 of 2,048 (two reply buffers, one misc slot)
     - ``clk_eth_tx``, engine writes, owns the build and misc slots
     - ``clk_eth_tx``, transmitter reads, owns the cache slot

Every port (``lfb_buffer_port``) gives its user the port first. In every free
cycle it reads the next word of its sweep pointer if the slot of that word is
owned by this side, and writes the corrected word back when the read shows a
single error. The write-back is dropped, and the sweep pointer steps back to
that word, when the word was written since the read, the slot changed owner,
or a user took the port in that cycle. A single access of the engine returns
only after its own write-back, so the engine never moves on before the repair.
The transmitter reads one byte per cycle and cannot wait, so its reads are
corrected but not written back, and the sweep repairs those words later. A
double error on any read asserts ``ded`` in all three copies for three cycles.

Scrub period
~~~~~~~~~~~~

A sweep pass visits every address once and takes one free port cycle per
address (a word of a slot that the side does not own is skipped in one cycle).
With no traffic every slot of the receive buffer is free and the writer port
sweeps all of it, and the transmit buffer is covered by the engine port (build
and misc slots) and the transmitter port (cache slot):

* receive buffer: 4,096 cycles of 8 ns, 33 us,
* transmit buffer: 6,144 cycles, 49 us, on each port.

Under traffic the receive writer loses at most 1,020 cycles per frame and keeps
at least the 20 cycles of gap and preamble between frames, so a pass takes at
most 4,096 x 1,040 / 20 = 213,000 cycles, 1.7 ms. The transmitter port loses at
most 1,473 cycles per frame and keeps at least 24 (gap, preamble, FCS), so its
pass takes at most 6,144 x 1,497 / 24 = 383,000 cycles, 3.1 ms. The engine uses
its ports for at most one cycle in four, so its passes stay below 66 us. Every
figure is below the 10 ms limit of the specification.

These figures hold for a word that keeps its owner for a pass. A word whose
slot changes owner can be skipped by both pointers in one pass, and under a
continuous stream of frames that timed this exactly it could stay unswept
longer. It is swept as soon as traffic pauses for one pass (33 us). The frame
bytes of a slot are rewritten with fresh codewords whenever the slot is filled.

Protection
----------

.. list-table:: Protected state
   :header-rows: 1

   * - State
     - Copies and repair
   * - engine (steps, counters, ``S``, ``L``, ``open_nonce``, cache select,
       op fields and the access payload, ``released``)
     - three copies in ``copy_a/b/c`` of ``lfb_register_engine_copy``; the
       engine advances every second cycle and each copy computes its next
       state from the vote of its own state and the two registered copies
   * - half-rate phase of the engine
     - three copies, each loaded from the vote of the registered phases
   * - ``filled`` pointer, resynchronization counter, sweep pointers
     - three copies with registered repair (``tmr_counter``,
       ``lfb_gray_pointer``)
   * - transmitter position, slot and length
     - three copies in ``copy_a/b/c`` of ``lfb_mac_tx_copy`` with registered
       repair as in ``tmr_counter``, except that the two steps since the
       registered vote are added in one adder
   * - receive frame checkers, port pipelines, single-access handshakes
     - three copies, restarted by every frame or access, voted at the RAM
       ports
   * - register bank (configuration, session, counters, write in hand,
       coefficient request ports, operation in hand)
     - three copies, each next state from the vote of all three (50 MHz)

The frame bytes themselves stay single. They are protected by the FCS on the
way in and by SECDED in the buffers, and each copy of the engine reads them
through its own decoder. The transmitter's output stage (phase flags, bounds,
the registered read byte, the output byte, its valid flag and the CRC) is
single. The flags and bounds are rewritten every cycle and the CRC is cleared
before every frame, so an upset there spoils at most one frame, which the host
rejects by its FCS and repeats, and the repeat is answered from the cache.

Register bank
-------------

The bank (``lfb_register_bank``) implements the registers of the interface
specification (section Registers). It holds no coefficient word. Its
configuration (trims, scratch, session, session counter, refused count), the
write in hand and the coefficient request ports are cleared only by
``power_on_reset``. Each copy's own control reset (``control_reset_copies``)
clears only that copy's operation in hand. Reset values are 0, except
``coarse_trim``, which starts at 2.

Copy ``k`` of the bank takes its operations from copy ``k`` of the access
port (``access_strobe_copies``, ``access_request_copies``) and answers on
``access_done_copies[k]`` and ``access_response_copies[k]``. The register path
has one access port so far, so ``lfb_top`` sends its strobe and request to all
three copies and votes the three answers for it.

.. list-table:: Refusals and other answers
   :header-rows: 1

   * - Operation
     - Answer
   * - write to a read-only register, read of ``arm``, ``mute`` or ``swap``
     - REFUSED
   * - ``coarse_trim`` outside 2 to 999, ``fine_trim`` above 3,
       ``fiducial_bucket`` above 999, or any of them while armed
     - REFUSED
   * - ``arm`` while not ready or with data other than ``mute_count``
     - REFUSED, otherwise an arm strobe with the count
   * - ``swap`` while a swap is pending
     - REFUSED
   * - ``swap`` naming the active bank
     - DONE, nothing changes
   * - coefficient or table write to the active bank, or while a swap is
       pending, ``gate_first`` or ``gate_last`` above 999
     - REFUSED
   * - coefficient write while ``coefficient_hold`` is set, coefficient
       operation refused by two unit copies or pending when the bunch domain
       resets
     - REFUSED
   * - coefficient index above ``0x3a``, bucket above 999, any other address
     - BAD_ADDRESS
   * - table or coefficient access or ``arm``/``mute``/``swap`` while the
       bunch domain is in reset, coefficient access while the unit's port has
       not answered an abandoned request
     - NOT_READY
   * - table read with a double error
     - RAM_ERROR

A coefficient write stores bits 17:0 (bits 15:0 for the front-end gain) and a
read returns them sign-extended. A gain-table read is sign-extended from bit 15.

Writes near a control reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control reset is asserted asynchronously. If it arrives a few nanoseconds
before the edge that takes a write, the access crossing, the operation in hand
and the timing status change under the take, so each copy can capture a
different mix of the old and the new value, and the vote of three mixes can be
a value that nobody wrote (a coarse trim of 1, for example). We therefore
never let a protected register take a write at the edge that decides it.

Every operation that changes state (a write of a trim, the fiducial bucket or
the scratch word, an open or close, swap, arm, mute, and every table or
coefficient operation) is first taken into the write in hand
(``bank_commit_t``), armed at the next edge and committed at the edge after
that. Each copy registers its own control reset at every edge
(``reset_seen``), and each step happens in a copy only if that register is
low. The reset lasts at least three cycles, so a take that it disturbed is
dropped at the arm or the commit step. At the commit the copies write data
that has been stable for two cycles, so a copy either writes the whole new
value or keeps the old one, and the vote of the next cycle settles the copies
on one of the two. The refused count and the session clear after an eth_tx
reset use the same two steps with a one-bit flag.

.. list-table:: Cycles of an operation that changes state
   :header-rows: 1

   * - Cycle
     - Bank
   * - take
     - checked against the refusal rules. A refusal is answered at once,
       otherwise the operation is held as the write in hand
   * - arm
     - armed if this copy's registered control reset is low
   * - commit
     - registers, session, strobes to the timing unit, table request or
       coefficient request take effect if the registered reset is still low,
       and the answer follows, except for table and coefficient operations,
       which wait for their far side

Reads of the control and status registers change nothing and are answered in
the cycle after the take, as before.

Coefficient requests
~~~~~~~~~~~~~~~~~~~~

The coefficient words live in the units (Datapath, section Coefficient banks).
An index from ``0x00`` to ``0x3a`` names a unit and its local word
(``coeff_unit`` and ``coeff_word`` in ``lfb_regs_pkg``). At the commit each
copy flips its request toggle for that unit and loads the held payload (write
or read, bank, local word, bits 17:0 of the data). Copy ``k``'s port goes only
to copy ``k`` of the unit, from copy ``k``'s own state, so a wrong payload in one
copy can reach only one copy of the words, and the unit's sweep repairs it.

Each bank copy passes the acknowledge toggle of every unit copy through a
two-flop chain of its own, and the copies vote the chain outputs. The
operation is answered when two of the three toggles equal the request toggle.
The status and read data are the votes of the three unit copies, which set
them before their toggle flips. A read is sign-extended from bit 17, from
bit 15 for the front-end gain, and zero-extended for the gate words. The
answer comes about 0.1 to 0.6 us after the take, depending on how far the
unit's sweep pointer is from the word.

A request is abandoned when the bunch domain resets while it is pending. The
bank then answers REFUSED at once and keeps its toggle, and the unit copies,
which answer refused without executing while their registered reset or hold is
set, bring their toggles level with it. A control reset clears only the
operation in hand, and the access crossing answers NOT_READY. Since
``coefficient_hold`` is set while the control domain is in reset, the unit
copies drop the request in the same way. Until two acknowledges are level with
the request toggle again, a new coefficient operation on that unit gets
NOT_READY.

The arm compare in the bank uses the count that the timing unit last reported.
The timing unit compares again in the bunch domain, so an arm that meets a new
mute there is dropped even when the bank has answered DONE, and the status
then still shows the unit muted.

.. list-table:: Ports toward the other units
   :header-rows: 1

   * - Port
     - Domain
     - Contents
   * - ``coeff_request_copies[unit][copy]``
     - clk_control
     - ``coeff_request_t``, toggle and held payload, from each copy's own
       state
   * - ``coeff_response_copies[unit][copy]``
     - clk_bunch
     - ``coeff_response_t``, acknowledge toggle, refused flag and read data
   * - ``coefficient_hold_copies``
     - clk_control
     - from the reference switch, refuses coefficient writes
   * - ``timing_config_copies``
     - clk_control
     - ``timing_config_t [2:0]``
   * - ``swap_request_copies``, ``arm_request_copies``,
       ``host_mute_request_copies``, ``arm_count_copies``
     - clk_control
     - one-cycle strobes per copy, the arm with its 16-bit count
   * - ``timing_status_copies``
     - clk_control
     - ``timing_status_t [2:0]`` from the timing unit
   * - ``table_request_strobe``, ``table_request``
     - clk_bunch
     - one voted strobe and ``table_request_t`` for all ``lfb_table``
       instances
   * - ``table_done_copies[table][copy]``, ``table_responses[table]``
     - clk_bunch
     - the answer of each ``lfb_table``, indexed by ``table_id``
   * - ``lo_pll_locked_copies``, ``corrected_count_copies``,
       ``double_error_count_copies``, ``rf_loss_count_copies``
     - clk_control
     - status bit 5 and the counters, already in the control domain
   * - ``rx_ded_copies`` (``lfb_register_path``)
     - rgmii_rxc
     - double error in the receive buffer, writer side
   * - ``tx_ded_copies`` (``lfb_register_path``)
     - clk_eth_tx
     - double error in either buffer on the eth_tx side

Size
----

Out-of-context synthesis (``make -f tests/eth/eth.mk synth-eth``, Yosys
``synth_ecp5`` with the copies kept) gives the figures below for the RTL of
commit ``0f2f3a2``.

.. list-table::
   :header-rows: 1

   * - Top
     - LUT4
     - TRELLIS_FF
     - CCU2C
     - DP16KD
   * - ``lfb_register_path``
     - 12,143
     - 9,276
     - 1,676
     - 10
   * - ``lfb_register_bank``
     - 8,907
     - 7,455
     - 261
     - 0

Both are above the requirement's estimates (3,500 and 10,000 LUTs for units 8
and 9). In the path each engine copy takes about 2,300 LUTs, of which 525 vote
its state, and each of the twelve buffer port copies about 200. The bank
figure is from before the coefficient words moved into the units. In the
whole-image synthesis after the move each bank copy has 1,284 LUT4 and 381
flip-flops.

Resets
------

.. list-table:: One domain reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - eth_rx
     - The frame being received is lost. The engine finishes the datagram it
       already holds. After the release the writer writes an empty descriptor
       into the reader's current slot and, one cycle later, restarts its
       pointer just behind the reader's, so frames waiting in the buffer are
       dropped and none is handled twice.
   * - eth_tx
     - ``L``, the nonce and both reply buffers are lost, so the session ends.
       The engine's own ``S`` is 0 from the reset on, so every request gets
       NO_SESSION until the next open. The bank clears its ``S`` when it sees
       the reset through its synchronizers, and the engine also sends a CLOSE
       once the crossing is ready. The receive side drops its frame in progress and
       resynchronizes as for its own reset.
   * - control
     - Operations in flight and those issued during the reset get NOT_READY.
       The configuration, the session and the session counter are kept,
       because only the power-on reset clears them.

The flops of the path are reset asynchronously by their domain reset, except
the port registers in front of the buffers. They drive the EBR enable, write,
address and data inputs through the vote, and they are reset synchronously. An
asynchronous clear of an address or enable flop could fall inside the EBR's
setup window and corrupt a stored word, for example a committed frame that the
other side has still to read. Nothing behind the port registers reaches an EBR
input in the same cycle, so the user state, the sweep counters, the slot
pointers and the synchronizers keep their asynchronous reset.
``make check-ebr-reset`` checks the rule on the synthesized image.

A synchronous reset needs the clock. When ``rgmii_rxc`` stops, the operation
last issued stays in the port register, and the EBR performs it at the first
edge after the clock returns, the same edge at which the held reset clears the
register. The writer issued that operation before the clock stopped, in a slot
that the reader cannot see yet, because the writer publishes a slot (commit or
resynchronization) one cycle after its last write to it. The registers also see
an asynchronous change when a reset begins, because the domain reset and the
logic in front of them are asserted at any time. A register caught by that
change has most of a cycle to settle before the EBR samples it.

Tests
-----

``make -f tests/eth/eth.mk test-eth`` builds the testbench
``tests/eth/tb_register_path.sv`` with Verilator and runs it. The testbench
builds every frame itself (its own CRC-32 and checksums) and checks the
replies. It stands in for the timing unit on the control side and for the
tables on the bunch side.

.. list-table::
   :header-rows: 1

   * - Check
     - Case
   * - ``arp_request_answered``, ``icmp_echo_answered``
     - ARP request and echo request answered with the right fields
   * - ``bad_fcs_dropped``, ``bad_udp_checksum_dropped``
     - no reply
   * - ``open_session``, ``register_write_read``, ``coefficient_bank_write_read``
     - open, then registers and coefficients written and read back
   * - ``active_bank_write_refused``
     - coefficient and table writes to the active bank refused
   * - ``repeat_from_cache``, ``repeat_not_executed``
     - repeat answered byte for byte from the cache, with no access made
   * - ``older_sequence_stale``, ``other_session_no_session``
     - STALE and NO_SESSION, nothing executed
   * - ``arm_stale_count_refused``
     - an arm with the count read before a mute refused, the next one done
   * - ``host_restart_*``
     - a fresh open after sequence 5000, the old session refused
   * - ``eth_tx_reset_*``, ``eth_rx_reset_*``, ``control_reset_*``
     - each reset alone during traffic, and an access right after it ends
   * - ``open_operations_refused``, ``malformed_*``, ``block_read_registers``
     - operations in an open, malformed requests, a block read
   * - ``rx_single_error_swept``, ``tx_single_error_swept``
     - a single error in an idle buffer corrected by the sweep
   * - ``rx_double_error_ded``, ``tx_double_error_ded``
     - a double error raises ``ded`` in all three copies
   * - ``engine_upset_repaired``, ``bank_upset_repaired``, ``traffic_after_upsets``
     - a flipped ``last_sequence`` and step in two engine copies, a flipped
       scratch bit in one bank copy, both repaired, traffic unchanged
   * - ``protocol_case_*``
     - every counterexample case of the protocol model check in
       ``tests/cases/protocol``, each from power-on

The protocol cases are read from the list that the make target writes, and a
missing list or an empty one fails the run. A line that follows ``reset
eth_tx`` is sent in the first cycle after the reset ends, and because the
receive side may drop that frame while it resynchronizes, the testbench sends
it once more when no reply comes, as the host would. For the crowded cases
(those with ``cycle=``) a 988-byte echo request keeps the transmitter busy
first, and the datagrams follow back to back with at most three waiting in
the unit, so the receive buffer never overflows.

All 48 checks pass with the primitive models of ``sim/primitives``. In
``test-eth`` the idle scrub checks wait 200 us and 100 us, several sweep
passes. ``make -f tests/eth/eth.mk test-eth-long`` runs the same testbench with
both idle waits at 11 ms, longer than the specification's limit, and passes as
well.

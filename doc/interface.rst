Interface
=========

This page gives what you see at the ports and registers of Andijan-CT, and the
outcome wherever two requests meet on one address or resource. Every stream
uses valid and ready, and a transfer takes place on a rising edge at which both
are high. An offer on ``lookupN_`` or ``insert_`` may be withdrawn or changed
before it is taken. Results and learn candidates have no ready.

Top ports
---------

The south edge carries, from west to east: pipes 0 to 3, then learn, then
insert, each bus with bits ascending. This is the pin order. APB enters on the
west edge, and clock, reset and test pins on the north edge.

=========================== ======= ========= ============================================
Port (N = 0 to 3)           Dir     Clock     Function
=========================== ======= ========= ============================================
``clk``                     in                core clock, 1.0 GHz
``rst_n``                   in      async     core reset, active low, at least 40 ns
``apb_clk``                 in                APB clock, 100 MHz
``apb_rst_n``               in      async     APB reset, active low, at least 20 ns
``lookupN_valid``           in      clk       lookup offered
``lookupN_key[295:0]``      in      clk       flow key
``lookupN_vip[9:0]``        in      clk       VIP index
``lookupN_tag[11:0]``       in      clk       returned with the result
``lookupN_ready``           out     clk       lookup accepted when valid is high
``resultN_valid``           out     clk       result, 9 cycles after acceptance
``resultN_tag[11:0]``       out     clk       tag of the lookup
``resultN_hit``             out     clk       1 when a live entry matched
``resultN_version[5:0]``    out     clk       matched entry's version, else current
``learn_valid``             out     clk       learn beat offered
``learn_data[127:0]``       out     clk       learn beat
``learn_ready``             in      clk       beat taken when valid is high
``insert_valid``            in      clk       update offered
``insert_data[63:0]``       in      clk       update word
``insert_ready``            out     clk       update accepted when valid is high
``apb_psel``                in      apb_clk   APB select
``apb_penable``             in      apb_clk   APB access phase
``apb_pwrite``              in      apb_clk   1 for a write
``apb_paddr[11:0]``         in      apb_clk   byte address, bits 1 and 0 ignored
``apb_pwdata[31:0]``        in      apb_clk   write data
``apb_prdata[31:0]``        out     apb_clk   read data
``apb_pready``              out     apb_clk   access complete
``apb_pslverr``             out     apb_clk   access failed
``scan_enable``             in                scan shift enable
``test_mode``               in                bypasses the reset synchronizers
``scan_in[39:0]``           in                scan chain inputs
``scan_out[39:0]``          out               scan chain outputs
=========================== ======= ========= ============================================

Port timing in mode ``func``, against the mean clock arrival at the registers:

=============================== ============== =============== =========
Ports                           Input delay    Output delay    Clock
=============================== ============== =============== =========
``lookup*``                     400 ps         400 ps          clk
``result*``                                    450 ps          clk
``learn*``                      550 ps         550 ps          clk
``insert*``                     500 ps         500 ps          clk
``apb_p*``                      4 ns           4 ns            apb_clk
=============================== ============== =============== =========

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

Lookup and result
-----------------

``lookupN_ready`` is high when the pipe's table is cleared, the lookup enable
is 1, no update, flush or version write takes the slot, and the core is out of
reset. A lookup accepted at edge ``n`` gives its result on
``resultN_*`` after edge ``n+9``, for one cycle, whatever traffic the other
pipes carry. Results leave in the order the lookups were accepted. With every
pipe offered a lookup every cycle and no update, every pipe accepts one lookup
per cycle.

Update word
-----------

``insert_data`` carries one update of one entry.

========= ========== =====================================================
Bits      Field      Meaning
========= ========== =====================================================
19:0      digest     new entry's digest
25:20     version    new entry's pool version
27:26     entry      entry within the bucket
36:28     bucket     bucket within the way
39:37     way        way, below ``WAYS``
41:40     pipe       pipe whose table is written
43:42     opcode     1 insert, 2 delete, 0 and 3 malformed
63:44     reserved   ignored
========= ========== =====================================================

An insert writes the entry as valid with the given digest and version. A
delete writes the entry as zero. A malformed update is dropped and counted in
``MALFORMED_COUNT``.

Learn beats
-----------

Each admitted flow leaves as a record of three beats, in the order the flows
were admitted. Bits 127 and 126 carry the beat number (0, 1, 2). Once
``learn_valid`` is high it stays high, with ``learn_data`` unchanged, until the
beat is taken or ``rst_n`` falls. While ``learn_ready`` is held high and records
are queued, one beat leaves on every edge, records following each other with no
gap.

====== ========================== ==================================
Beat   ``learn_data[125:0]``      Record field
====== ========================== ==================================
0      record bits 125 to 0       key bits 125 to 0
1      record bits 251 to 126     key bits 251 to 126
2      record bits 319 to 252     key bits 295 to 252, VIP, current
       (in bits 67 to 0)          version, pipe, hint
====== ========================== ==================================

The record holds key (bits 295 to 0), VIP (305 to 296), current version (311
to 306), pipe (313 to 312) and hint (319 to 314, bit 5 valid, bits 4 to 2 way,
bits 1 and 0 entry). Bits 125 to 68 of beat 2 are zero.

Registers
---------

APB accesses take wait states. The registers at 0x000 and 0x004 are in the
``apb_clk`` domain and answer without wait states. Every other register is in
the core and is reached through the access handshake. Accesses to unlisted
addresses, and writes to read-only registers, complete with ``PSLVERR`` and
change nothing. A read with ``PSLVERR`` returns zero.

====== ===================== ====== =========== =====================================================
Offset Name                  Access Reset       Contents
====== ===================== ====== =========== =====================================================
0x000  ``ID``                RO     0x43540001  block identifier
0x004  ``CORE_STATE``        RO     0           bit 0: core is out of reset and every table is cleared
0x010  ``CONTROL``           RW     0           bit 0: lookup enable, bit 1: learn enable
0x014  ``INTERVAL``          RW     65536       generation interval in core cycles, at least 256
0x018  ``STATUS``            RO     0x400       bits 6 to 0: records stored in the learn queue, from
                                                each record's write to the second edge after its beat 1
                                                is taken, bit 8: bits 6 to 0 equal 64, bit 9: current
                                                generation, bit 10: tables cleared
0x020  ``VERSION_ADDRESS``   RW     0           bits 7 to 0: version word address (VIP bits 9 to 2)
0x024  ``VERSION_DATA_LOW``  RW     0           bits 31 to 0 of the version word
0x028  ``VERSION_DATA_HIGH`` RW     0           bits 63 to 32 of the version word
0x02C  ``VERSION_WRITE``     WO                 writing bit 0 as 1 writes the version word to every pipe
0x030  ``MALFORMED_COUNT``   WC     0           updates dropped as malformed
0x034  ``UPDATE_COUNT``      WC     0           inserts and deletes written, all pipes
0x038  ``LEARNED_COUNT``     WC     0           records admitted to the learn queue
0x03C  ``FILTERED_COUNT``    WC     0           candidates found seen by the filter
0x040  ``DROPPED_COUNT``     WC     0           candidates not admitted because the queue was full
0x044  ``OVERWRITTEN_COUNT`` WC     0           candidates replaced in a holding register
0x050  ``LOOKUP_COUNT0..3``  WC     0           lookups accepted by pipe N, at 0x050 + 4N
0x060  ``HIT_COUNT0..3``     WC     0           hits of pipe N, at 0x060 + 4N
====== ===================== ====== =========== =====================================================

Bits that the table does not list read as zero and are ignored on write.
``INTERVAL`` holds 32 bits. Counters (WC) are 32 bits, stop at 0xFFFFFFFF, are
cleared by any write and are not changed by a read. A counter includes an event
(the event of ``HIT_COUNTn`` is the result on ``resultN_*``) at most three core
cycles after the event, because the pipes' events are registered at the
partitions' pins and again beside the counters.
``VERSION_WRITE`` reads as zero. A write of ``INTERVAL`` below 256 stores 256.
Candidates decided while the learn enable is 0 are neither admitted nor
counted.

Version word
~~~~~~~~~~~~

VIP ``v`` has bits ``16(v mod 4)+15`` to ``16(v mod 4)`` of word ``v/4``:
bits 5 to 0 current version, bits 11 to 6 previous version, bits 15 to 12
reserved.

Meeting requests
----------------

============================================ ================================================================
Case                                         Outcome
============================================ ================================================================
Lookup and update of one bucket, any         A lookup accepted before the update's slot sees the old entry.
distance                                     A lookup accepted after it sees the new entry, from the next
                                             cycle on, whether the word is in the write buffer or the macro.
Two updates of one bucket                    Applied in arrival order. The second merges into the buffered
                                             word, so both entries are written, or for one entry the second
                                             wins.
Update of another bucket while the buffer    It waits in the intake and takes no slot, and lookups go on. It
is full                                      takes its slot once the buffer is written, which happens when the
                                             bank is idle or by a flush slot 8 cycles after the buffer filled.
Update and lookup offered in one cycle       The update takes the slot and ``lookupN_ready`` is low.
Version write against lookups                Each pipe takes the write in its first slot after it is issued,
                                             at most 2 cycles later. Lookups accepted before that slot use the
                                             old word, those accepted after use the new one.
APB access while ``CORE_STATE`` is 0         Core registers complete with ``PSLVERR``, read data zero, and a
(core reset or clear)                        write changes nothing. ``ID`` and ``CORE_STATE`` answer normally.
Insert during core reset or clear            ``insert_ready`` stays low until every table is cleared.
Flow repeated on the next cycle, or two      The flow is admitted once. A repeat that replaces its holding
cycles later, on one pipe                    register counts as overwritten; a repeat that is granted is found
                                             seen and counts as filtered.
One flow on two pipes                        Learned once for each pipe.
Two candidates sharing a filter word         Each is decided with the other's bit, as if the writes had landed.
Generation swap against an admission         A candidate is decided and written with the roles in force at its
                                             read, so an admitted flow is still seen after the swap.
Write of ``INTERVAL`` on the edge the count  The write wins: no swap, and the count restarts.
expires
Counter write and event in one cycle         The write wins, and that cycle's event is not counted.
Queue full                                   The candidate is dropped and its bits are not set, so a later
                                             repeat can be admitted.
Core reset during a learn record             ``learn_valid`` drops at once. After the clear, the next record
                                             starts with beat 0, so a receiver drops the cut record.
Malformed update                             Dropped without a slot and counted. Its credit is returned.
============================================ ================================================================

Resets
------

``rst_n`` alone resets the core and clears the tables. ``lookupN_ready``,
``insert_ready`` and ``learn_valid`` drop on the falling edge of ``rst_n``.

``lookupN_ready`` must fall within 600 ps of ``rst_n``, ``resultN_valid``
within 550 ps, ``insert_ready`` within 500 ps and ``learn_valid`` within
450 ps at SS, the period less each pin's output delay. A receiver that meets
the port timing above then sees these pins low at every edge a full period or
more after ``rst_n`` falls. A lookup taken at an earlier edge is lost with the
rest of the pipeline, an insert taken then is lost as the router resets, and a
learn beat taken then belongs to the record that the reset cuts.
Lookups are accepted again only after the tables are cleared and software sets
the lookup enable, which resets to 0. Restore the version table first, because
version writes need no lookup traffic.

``apb_rst_n`` alone resets the APB side. ``apb_pready`` is low while it is
asserted. Core registers, tables and traffic are not touched, and an access
that was in flight still completes in the core. An access is in flight once the
APB side has raised its request: on the ``apb_clk`` edge that samples its setup
phase, or, while the acknowledge of the access before is still seen high, on
the first edge at which it is seen low. A write cut before that never reaches
the core.

The first access after either reset ends is served normally, once
``CORE_STATE`` reads 1 for a core register.

Ajuga-TRK interface
===================

This page defines what is seen at the ports of ``ajuga_trk`` and in its registers and
memories, fully enough to verify the block from it. The computation behind the dumps is
in the Ajuga-TRK specification.

Ports
-----

================ ===== ===== ========== ===== ================================================
Port             Dir   Width Clock      Edge  Function
================ ===== ===== ========== ===== ================================================
``clk``          in    1                south core clock, 125 MHz
``rst_n``        in    1     async      south core reset, active low
``ant0_valid``   in    1     ``clk``    west  antenna 0 beat valid
``ant0_data``    in    32    ``clk``    west  antenna 0 beat, four samples
``ant1_valid``   in    1     ``clk``    west  antenna 1 beat valid
``ant1_data``    in    32    ``clk``    west  antenna 1 beat
``dump_tvalid``  out   1     ``clk``    east  AXI4-Stream valid
``dump_tdata``   out   64    ``clk``    east  AXI4-Stream data
``dump_tlast``   out   1     ``clk``    east  last beat of a dump
``dump_tready``  in    1     ``clk``    east  AXI4-Stream ready
``port_clk``     in    1                north register port clock, 25 MHz, asynchronous
``port_rst_n``   in    1     async      north register port reset, active low
``port_req``     in    1     port_clk   north request
``port_write``   in    1     port_clk   north 1 for a write, 0 for a read
``port_addr``    in    16    port_clk   north word address
``port_wdata``   in    32    port_clk   north write data
``port_ack``     out   1     port_clk   north acknowledge
``port_rdata``   out   32    port_clk   north read data, valid while ``port_ack`` is high
``scan_en``      in    1     ``clk``    south scan shift enable, 0 in functional mode
``scan_mode``    in    1     static     south scan test mode, 0 in functional mode
``scan_in``      in    32    see below  south scan chain inputs
``scan_out``     out   32    see below  south scan chain outputs
================ ===== ===== ========== ===== ================================================

Scan chains 0 to 30 are clocked by ``clk`` and chain 31 by ``port_clk``. In functional
mode ``scan_en`` and ``scan_mode`` must be 0.

Antenna inputs
--------------

A beat is taken in every ``clk`` cycle in which ``antN_valid`` is high, and the input
never stalls. Beats may come in consecutive cycles. At the full load of 16 channels an
engine keeps up with the nominal rate, one beat in 12.2 cycles on average. With fewer
channels it also keeps up with faster streams, as long as no channel's backlog passes
1,024 blocks. Sample ``k`` of a beat is in bits ``8k+7:8k``, with
I in bits ``8k+7:8k+4`` and Q in bits ``8k+3:8k``.

Dump stream
-----------

The dump stream is AXI4-Stream without ``tkeep`` or ``tid``. A dump is 20 beats, with
``dump_tlast`` on the last. A beat moves in a cycle in which ``dump_tvalid`` and
``dump_tready`` are both high. ``dump_tvalid`` stays high from the first beat to the last
of a dump and the data stay stable until taken, except on a core reset.

==== ========= =========================================================================
Beat Bits      Content
==== ========= =========================================================================
0    5:0       channel, 0 to 31
0    7:6       0
0    8         one or more blocks of this integration were dropped
0    9         one or more earlier dumps of this channel were lost and no dump has
               reported it yet, also from before the channel was last parked
0    15:10     0
0    31:16     sequence number, the integration number ``k``
0    63:32     sample index of the boundary, low 32 bits
1    31:0      carrier phase at the boundary
1    63:32     code phase fraction at the boundary
2-16 27:0      pilot tap I, delay -7 (beat 2) to +7 (beat 16)
2-16 59:32     pilot tap Q
17   27:0 ...  data early I and Q, as above
18             data prompt
19             data late
==== ========= =========================================================================

In tap beats, bits 31:28 and 63:60 repeat the sign of the 28-bit sum.

Register port
-------------

The port is a four-phase handshake on ``port_clk``. The host drives ``port_write``,
``port_addr`` and ``port_wdata``, then raises ``port_req``, and holds them until
``port_ack`` rises. ``port_rdata`` is valid while ``port_ack`` is high. The host then
drops ``port_req``, and the block drops ``port_ack``. A new request may start once
``port_ack`` is low. Once both domains are out of reset, the block raises ``port_ack``
within 20 ``port_clk`` cycles of ``port_req``. Addresses count 32-bit words.

Memory map
----------

=============== ================================================================================
Address         Contents
=============== ================================================================================
0x0000-0x03FF   pilot codes: satellite ``s``, 64-bit word ``w`` (0 to 31), half ``h`` at
                ``s*64 + w*2 + h``
0x0400-0x07FF   data codes, same layout
0x0800-0x0BFF   overlays, same layout
0x0C00-0x0FFF   predicted symbols, same layout
0x1000-0x13FF   channel state: channel ``c``, word ``i``, half ``h`` at
                ``0x1000 + c*16 + i*2 + h``
0x2000-0x203F   control and status registers
=============== ================================================================================

Half 0 is bits 31:0 of a 64-bit word and half 1 bits 63:32. Chip ``n`` of a code is bit
``n mod 64`` of word ``n / 64``. Bits 62 and 63 of word 31 are stored and read back, and
no reader uses them. Overlay bit ``j`` and symbol ``j`` are placed the same way. Code,
overlay and symbol words may be read and written at any time. A write to the code, overlay
or symbol of a satellite that an enabled channel uses takes effect at an unspecified
block, so write them only for satellites with no enabled channel.

Channel state words are laid out in the Ajuga-TRK specification. The addresses of channels 32 to
63 (0x1200 to 0x13FF) are plain memory that no engine uses. A read returns the memory,
which may be older than the engine's copy of an enabled channel. A channel counts as
enabled from the write of its ``ENABLE`` bit until its load refuses it or, after a park,
until its ``ACTIVE`` bit clears. A write of words 0 to 6 of an enabled channel is ignored
and sets ``ERROR.REFUSED_WRITE``. Word 7 may be written at any time.

Control and status registers
----------------------------

====== ================== ====== ==================================================================
Addr   Name               Access Function
====== ================== ====== ==================================================================
0x2000 ``ID``             RO     0x414A5401
0x2001 ``STATUS``         RO     bit 0 engine 0 idle, bit 1 engine 1 idle, bit 2 loop processor idle
0x2002 ``ENABLE_LO``      W1S    enable channels 0 to 31, one bit a channel
0x2003 ``ENABLE_HI``      W1S    channels 32 to 63, reads 0 (see below)
0x2004 ``PARK_LO``        W1S    park channels 0 to 31
0x2005 ``PARK_HI``        W1S    channels 32 to 63, reads 0
0x2006 ``ACTIVE_LO``      RO     channels 0 to 31 running, set when the engine's load accepts the
                                 enable and cleared when the park is complete
0x2007 ``ACTIVE_HI``      RO     channels 32 to 63, reads 0
0x2008 ``REFUSED_LO``     W1C    enable of channel refused (start block too old or too far ahead),
                                 sticky
0x2009 ``REFUSED_HI``     W1C    channels 32 to 63, reads 0
0x200A ``DROPPED0``       RO     blocks dropped by engine 0
0x200B ``DROPPED1``       RO     blocks dropped by engine 1
0x200C ``LOST0``          RO     dumps lost by engine 0
0x200D ``LOST1``          RO     dumps lost by engine 1
0x200E ``WCOUNT0``        RO     antenna 0 write counter ``W``
0x200F ``WCOUNT1``        RO     antenna 1 write counter ``W``
0x2010 ``K1``             RW     phase loop gain, first order
0x2011 ``K2``             RW     phase loop gain, second order
0x2012 ``K3``             RW     phase loop gain, third order
0x2013 ``F1``             RW     frequency loop gain, first order
0x2014 ``F2``             RW     frequency loop gain, second order
0x2015 ``KD``             RW     code loop gain
0x2016 ``KCA``            RW     carrier aiding of the code loop
0x2017 ``CARRIER_BASE``   RW     carrier rate at zero Doppler
0x2018 ``CODE_BASE``      RW     code rate at zero Doppler
0x2019 ``ERROR``          W1C    bit 0 ``REFUSED_WRITE``, bit 1 ``BAD_ADDRESS``, sticky
0x201A ``BUSY0``          RO     cycles in which engine 0 issued a block, a dropped block, the
                                 second cycle of a boundary block and the empty block of a park
                                 included
0x201B ``BUSY1``          RO     cycles in which engine 1 issued a block, likewise
0x2020 ``OVL_LEN0``       RW     overlay length of satellite 0, 1 to 1,500 (bits 10:0); satellite
                                 ``s`` at 0x2020 + ``s``, up to 0x202F. Bits 31:11 read 0 and
                                 ignore writes.
====== ================== ====== ==================================================================

The block is built with 32 channels, so the ``_HI`` registers have no channels to serve.
They read 0, and a write to any of them, ``ACTIVE_HI`` included, has no effect and sets no
error bit.

Every register but ``ID`` and ``STATUS`` resets to 0 on a core reset. ``STATUS`` reads 7
from the first cycles after the reset, as the engines and the loop processor are idle.
Counters wrap. W1S and W1C registers read as 0 (W1S) or as their state (W1C). A write to
an unmapped address or to a read-only register has no effect and sets
``ERROR.BAD_ADDRESS``. A read of an unmapped address returns 0 and sets it too.

Requests that meet
------------------

=============================================== ============================================
Case                                            Outcome
=============================================== ============================================
Enable of an enabled channel                    ignored, also while a park of the channel
                                                is in progress, so wait for ``ACTIVE`` to
                                                clear before enabling it again. An enable
                                                written in the cycle that ``ACTIVE`` clears
                                                may start the channel.
Park of a parked channel                        ignored
Enable, then park of one channel                carried out in the order written; a park
                                                before the enable's load ends parks the
                                                channel after it starts
Hardware sets a sticky bit as software clears   the bit stays set
Engine reads a code word as the port writes it  the engine gets the old or the new word,
                                                the order is free
Loop processor and port write one channel       fields are disjoint, both take effect
Port writes a gain or base during a loop update the update uses the values from its start,
                                                the order is free
Port writes word 7 of a running channel         memory and the engine's copy are updated in
                                                the same order as every other word 7 write
Port writes words 0 to 6 of an enabled channel  ignored, ``ERROR.REFUSED_WRITE``
Two engines or the loop processor and an engine served in turn; no request waits more than
ask for the state memory at once                40 core cycles
Port request during a core or port reset        held, then carried out once both domains
                                                are out of reset
Port request in flight as ``rst_n`` falls       carried out after the core reset ends; a
                                                write may take effect twice
Port access acknowledged after ``rst_n`` falls  carried out once more after the core reset
                                                ends, without an acknowledge, unless
                                                ``port_rst_n`` falls before then; a write
                                                then takes effect twice, and a read has
                                                returned the value from before the reset
Port access acknowledged before ``rst_n`` falls carried out once, or if acknowledged up to
                                                one ``port_clk`` cycle before, possibly once
                                                more in the same way
Port request in flight as ``port_rst_n`` falls  completed or dropped, never altered; no
                                                acknowledge of it reaches a later request
Dump beat in flight as ``rst_n`` falls          the dump is cut short without ``dump_tlast``
=============================================== ============================================

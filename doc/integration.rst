Ajuga-TRK integration notes
===========================

These notes are for you if you place Ajuga-TRK in the receiver chip and write the
software that drives it. The block's behaviour is defined in the Ajuga-TRK specification
and its ports and registers in the Ajuga-TRK interface.

Views
-----

``make handoff`` builds the views of the routed block into ``build/handoff/``:

=================================== ================================================
View                                Use
=================================== ================================================
``ajuga_trk.gds``                   layout, merged with the standard cells and SRAMs
``ajuga_trk.lef``                   abstract for placement and routing at the chip
``ajuga_trk_slow.lib``              timing at slow_1p08V_125C
``ajuga_trk_fast.lib``              timing at fast_1p32V_m40C (SRAMs at 1.32 V, -55 C)
``ajuga_trk_typ.lib``               timing at typ_1p20V_25C
``ajuga_trk.v``                     scan-inserted netlist
``ajuga_trk.spef``                  parasitics of the routed block
``ajuga_trk_func.sdc``              functional constraints, every value resolved
``ajuga_trk_shift.sdc``             scan shift constraints, every value resolved
``constraints/``                    the constraint sources of both modes
``ajuga_trk.pins.csv``              pin order: name, direction, edge, layer, position
specification, interface, notes     the documents of ``doc/``
``ajuga_model_pkg.sv``              the reference model
=================================== ================================================

The constraint sources take the mean clock arrival from a helper of the sign-off tools
(``at_mean_arrival``), which your tools may not have. The resolved files carry its result
as a ``-reference_pin`` on a register clock pin, so they read on their own.

Each timing model is written in a session that loads its corner alone, with the driving
cells taken off the inputs, so that your drivers are not counted twice. The models and
the SPEF rest on the kit's SRAM views, with the read data pins' capacitance limit read
as 64 fF.

Supplies and grid
-----------------

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``. Connect them from
TopMetal2, which the block leaves free. The block's own static drop is budgeted at 2 %
of each rail, so the chip grid must hold its own drop to what remains of the chip's
budget, because the two add.

Clocks and resets
-----------------

``clk`` is the 125 MHz core clock and ``port_clk`` the 25 MHz register port clock. They
are asynchronous. Drive both from the south and north edges as the pin order shows.
Assert ``rst_n`` and ``port_rst_n`` for at least 16 ``port_clk`` cycles (640 ns), with
both clocks running. Either reset may be asserted alone. The memories keep their
contents through every reset.

In functional mode hold ``scan_en`` and ``scan_mode`` at 0.

Starting a channel
------------------

1. Write the codes, overlays and symbols of the satellites in use, and their overlay
   lengths (``OVL_LEN``).
2. Write the loop gains and the base rates (``K1`` to ``CODE_BASE``).
3. Read ``WCOUNT`` of the channel's antenna and choose a start block no more than 768
   blocks behind it, and not below 0. Soon after a core reset, a start block below 0
   reads buffer lines that no sample has written, and its dumps are undefined.
4. Write the eight state words of the parked channel, with ``tag`` set to a value that
   cannot match, for example ``k + 0x8000``.
5. Set the channel's bit in ``ENABLE_LO``, then read ``ACTIVE`` and
   ``REFUSED`` to see whether it started.

To change the aiding rate or the integration length of a tracking channel, write word 7:
the low half first and the high half last, at least two integrations before ``sfrom``.

To stop a channel, set its bit in ``PARK_LO`` and wait until its
``ACTIVE`` bit clears before you rewrite its state.

Dump stream
-----------

Keep ``dump_tready`` high whenever you can. The block never waits for the stream. A
dump that finds the dump buffer full is lost, counted in ``LOST0`` or ``LOST1``, and
flagged in the channel's next dump, whose sequence number shows the gap. The loop
processor is fed either way, so the loops keep tracking.

After a core reset, discard a dump that ended without ``dump_tlast``.

Ajuga-TRK integration notes
===========================

These notes are for you if you place Ajuga-TRK in the receiver chip and write the
software that drives it. Ajuga-TRK is one flat hard block, ``ajuga_trk``, of 3271.20 x
2044.98 um in IHP SG13G2. It holds about 123,000 standard cells and eleven
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, and runs on two asynchronous clocks, ``clk`` at
125 MHz and ``port_clk`` at 25 MHz. Its behaviour is defined in the Ajuga-TRK
specification and its ports and registers in the Ajuga-TRK interface.

Views
-----

``make handoff`` builds the views of the routed block into ``build/handoff/`` from the
final database:

=================================== ================================================
View                                Contents
=================================== ================================================
``ajuga_trk.gds``                   layout, merged with the standard cells and SRAMs
``ajuga_trk.lef``                   abstract with pins, supply pins and obstructions
``ajuga_trk_slow.lib``              timing model at slow_1p08V_125C
``ajuga_trk_fast.lib``              timing model at fast_1p32V_m40C (SRAMs at -55 C)
``ajuga_trk_typ.lib``               timing model at typ_1p20V_25C
``ajuga_trk_<corner>.spef``         parasitics at each corner
``ajuga_trk_<corner>.ports.rpt``    the model's port slacks against the block's
``ajuga_trk.v``                     scan-inserted netlist
``ajuga_trk_func.sdc``              functional constraints, every value resolved
``ajuga_trk_shift.sdc``             scan shift constraints, every value resolved
``constraints/``                    the constraint sources of both modes
``ajuga_trk.pins.csv``              pin order, with direction, edge, layer, position
``ajuga_trk.scan.csv``              scan chains, with clock, length, ports, end flops
``ajuga_trk.scan_order.csv``        every scan flop in shift order
specification, interface, notes     the documents of ``doc/``
``ajuga_model_pkg.sv``              the reference model
=================================== ================================================

Each timing model is written in a session that loads its corner alone, from the
functional constraints without their driving cells, so that your drivers are not
counted twice. The slow and fast SPEF take the nominal extraction's capacitance times
1.12 and 0.88, as sign-off does, because the kit's extraction rules are nominal only.
The models and the SPEF rest on the kit's SRAM views, with the read data pins'
capacitance limit read as 64 fF.

The constraint sources take the mean clock arrival from a procedure of the sign-off tools
(``at_mean_arrival``), which your tools may not have. The resolved files carry its result
as a ``-reference_pin`` on a register clock pin, so they read on their own. They are
resolved at the slow corner with the SPEF loaded, as sign-off resolves them, since the
register nearest the mean arrival depends on the parasitics. The model at each other
corner is timed with constraints resolved at that corner.

The target checks what it wrote and fails at the end if a check fails: every signal pin
on its planned edge, the obstructions and supply pins of the LEF, every scan flop on a
chain from its ``scan_in`` to its ``scan_out`` in the order that the stitching step
reported, each model's port slacks against the block's own at that corner, and the
block's worst setup and hold slack over every path with the delivered SPEF at that
corner, which heads each ``ajuga_trk_<corner>.ports.rpt``.

Outline, pins and keep-outs
---------------------------

The LEF obstructs the whole outline on Metal1 to TopMetal1, so you place nothing under
the block and route nothing across it below TopMetal2. Signal pins lie on the outline,
as the interface plans them:

====== ========= ===== ======================================= ===========================
Edge   Layer     Pins  Ports                                   Span
====== ========= ===== ======================================= ===========================
West   Metal3    66    ``ant0_*``, ``ant1_*``                  y = 485 to 1535 um
East   Metal3    67    ``dump_*``                              y = 959 to 1166 um
North  Metal2    85    ``port_*``, with ``port_clk`` and       x = 1618 to 1699 um
                       ``port_rst_n``
South  Metal2    68    ``clk``, ``rst_n``, ``scan_*``          x = 1576 to 1695 um
====== ========= ===== ======================================= ===========================

The pin order file of the hand-off gives each pin's position. Leave room for the pins' wires outside
each of these spans.

Supplies and grid
-----------------

The block's supply pins are its TopMetal1 straps, 6 um wide and vertical, with each net
at a 120 um pitch and ``VDD`` and ``VSS`` 60 um apart. ``VDD`` and ``VSS`` have 27 pin
shapes each. Run your TopMetal2 straps of both nets horizontally across the block, and
via them down to every TopMetal1 strap they cross.

The block's static drop is budgeted at 2 % of each rail. Sign-off computes it with every
TopMetal1 pin shape as an ideal source, since your bumps are not yet known. Your grid's
drop, and the drop along each TopMetal1 strap between your TopMetal2 straps, add to the
block's figure, so hold them to what remains of the chip's budget. The block's figure
is taken at sign-off's workload power, which is below the full load (see Results).

Clocks
------

============ ======= ======= ==============================================
Clock        Pin     Period  Use
============ ======= ======= ==============================================
``clk``      south   8 ns    core, 40 ns in scan shift
``port_clk`` north   40 ns   register port, asynchronous to ``clk``
============ ======= ======= ==============================================

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on both clocks. Every path
between the two clocks passes a synchronizer or a qualified holding register and is
bounded to 8 ns.

The port budgets of the specification count from the block's mean clock arrival (see
Results), so clock the chip registers that face the block at that arrival, by balancing
your tree to the block's insertion delay. The models carry that delay as clock tree path
arcs on ``clk`` and ``port_clk``.

Timing models
-------------

Time the block with its model at each corner, and add what the models leave out:

* Drivers. The model's inputs are ideal. The budgets assume an ``sg13g2_buf_4`` at each
  input, and your own driver and wire replace it.
* Loads. The budgets assume 20 fF on each output. Every output leaves through an
  ``sg13g2_buf_1`` or ``sg13g2_buf_2``, so keep the wire to the first receiver short.
* Clock arrival. Clock the facing registers at the block's mean arrival, as above.
* Derates. The setup and hold arcs already hold the block's 5 % derate, and the
  clock-to-output arcs do not. Derate the block's cell delays by 0.95 and 1.05 as your
  own (``set_timing_derate -cell_delay``), and not its checks.
* Hold margin. Keep 40 ps of hold margin on the block's inputs. A model reads up to
  36 ps more hold slack there than sign-off (see below).

The table compares the worst port slack that sign-off read on run 35, whose layout the
release delivers, with the slack that the model of the same corner reads in a netlist that
instantiates it, with the budgets' drivers and loads and the chip registers clocked at the
block's reference arrival (``ajuga_trk_<corner>.ports.rpt``). Sign-off's figure is the
worst slack that its timing tables list for an endpoint whose worst path starts or ends at
one of the group's ports. Slacks are in ns, in the functional mode. ``make port-slacks``
prints the table from the last sign-off run and the views, and fails when a model reads
more than 40 ps above sign-off.

=============== ======= ======== ======== ======== ======== ======== ========
Interface       Check   Slow     Slow     Typical  Typical  Fast     Fast
                        sign-off model    sign-off model    sign-off model
=============== ======= ======== ======== ======== ======== ======== ========
Samples in      setup   1.810    1.745    2.902    2.868    3.502    3.485
Samples in      hold    0.338    0.307    0.211    0.193    0.118    0.114
``dump_tready`` setup   1.433    1.360    2.352    2.314    2.840    2.818
``dump_tready`` hold    0.556    0.557    0.335    0.332    0.200    0.198
Dumps out       setup   1.546    1.214    2.312    2.110    2.750    2.620
Dumps out       hold    0.765    0.585    0.415    0.302    0.228    0.152
Port in         setup   18.776   18.732   19.984   19.944   20.645   20.614
Port in         hold    0.421    0.457    0.229    0.255    0.120    0.141
Port out        setup   19.729   19.590   20.560   20.473   21.029   20.973
Port out        hold    0.946    0.847    0.541    0.479    0.331    0.288
Scan in         setup   2.863    2.769    3.998    3.943    4.625    4.594
Scan in         hold    0.373    0.349    0.222    0.212    0.117    0.113
Scan out        setup   3.537    3.251    4.455    4.278    4.962    4.846
Scan out        hold    0.671    0.450    0.369    0.233    0.208    0.117
=============== ======= ======== ======== ======== ======== ======== ========

The models read less slack than sign-off almost everywhere. Sign-off times an output
against the reference register's late arrival for setup and its early arrival for hold,
while the model takes a chip register with arrivals of its own, which costs the derate
spread of the reference arrival (0.21 ns at slow). The model also cannot credit the
clock reconvergence pessimism of the block's paths. The models read more hold slack than
sign-off on the port inputs at every corner (36, 26 and 21 ps) and on ``dump_tready`` at
slow (1 ps). Two causes add up there, each measured at the slow corner:

* The layout tool's extraction, from which the hand-off's SPEF is written, gave 4.7 %
  more capacitance over all nets than sign-off's own extraction with the same rules on
  run 28's layout (1,586 against 1,514 pF). It counts the metal fill, which sign-off's
  extraction leaves out (2.4 %), and reads 2.3 % more on the same wires without fill.
  With sign-off's SPEF the layout tool read a sample input's hold as sign-off does,
  within 1 ps. On run 35's layout the block, timed with the hand-off's SPEF, reads the
  worst port input's hold 17 ps above sign-off (0.438 against 0.421 ns, on
  ``port_wdata[20]``).
* A driving cell in the model sees the block's input wire as a lumped pin capacitance,
  so the model reads up to 19 ps more hold slack on the port inputs than the block.

A third cause was removed. The register nearest the mean arrival depends on the
parasitics, and the hand-off of releases 1.0 and 1.1 resolved the constraints without
them. Its reference register at slow stood 18 ps early, and every input's hold read
18 ps better than sign-off's.

``make handoff`` holds each model to the block as the layout tool times it. A model may
read less slack by up to the derate spread of the reference arrival and 2 ps for the
interpolation of its tables, and more by 20 ps at most. At the slow corner the reference
register for ``port_clk`` launches ``port_rdata`` itself, so the block credits that
path the whole spread. The models passed that check at all three corners and read at
most 19, 16 and 13 ps more slack than the block at slow, typical and fast, on the port
inputs' hold.

Resets
------

``rst_n`` resets the core and ``port_rst_n`` the register port. Each is asserted
asynchronously and released through two-flop synchronizers, and carries no port budget.

* Assert each reset for at least 16 ``port_clk`` cycles (640 ns), with both clocks
  running. The core takes ``rst_n`` at ``clk`` edges, so with ``clk`` stopped the core
  is not reset until ``clk`` runs again. At power-up, hold both low while the clocks start.
* Release them in either order. Either may also be asserted alone. The register port
  holds a new request until both domains are out of reset.
* The memories keep their contents through every reset. A core reset cuts a dump that
  is leaving the block short, without ``dump_tlast``.
* Drive no antenna beat at the first five rising edges of ``clk`` after ``rst_n``
  rises. The block may take a beat there as sample 0 or ignore it.
* A port access acknowledged after ``rst_n`` falls is carried out once more after the
  core reset unless ``port_rst_n`` falls before then, and one acknowledged up to one
  ``port_clk`` cycle before ``rst_n`` falls may be, as the interface states. After a core
  reset, write ``PARK_LO`` and ``REFUSED_LO`` with all ones and wait until ``ACTIVE_LO``
  reads 0 before you set channels up again.

In functional mode hold ``scan_en`` and ``scan_mode`` at 0.

Scan
----

Every flop is on one of 32 chains, which ``ajuga_trk.scan.csv`` lists and
``ajuga_trk.scan_order.csv`` gives flop by flop. No link of a chain inverts.

======== ============ ==========================================
Chains   Clock        Ports
======== ============ ==========================================
0 to 30  ``clk``      ``scan_in[n]`` and ``scan_out[n]``, south
31       ``port_clk`` ``scan_in[31]`` and ``scan_out[31]``, south
======== ============ ==========================================

In the delivered layout chains 0 to 30 hold 605 or 606 flops each and chain 31 holds 98.

To shift, set ``scan_mode`` and ``scan_en`` to 1, hold both resets inactive, and run
``clk`` at 40 ns and ``port_clk`` at 40 ns. ``scan_en`` opens every clock gate, and
``scan_mode`` takes the resets past their synchronizers so that they are controllable.
The scan ports' budgets are a quarter of their chain clock's period, in
``ajuga_trk_shift.sdc``. Capture with ``scan_mode`` at 1 and ``scan_en`` at 0 is no
sign-off mode of its own. Its data paths are the functional ones, and the reset pins then
reach the flops directly.

The timing models are written in the functional mode, in which the chains are timed as
well. Their ``scan_in`` setup and hold arcs (at each chain's first flop) and ``scan_out``
clock-to-output arcs (from its last flop) are the shift paths, so time shift with the same
models at the 40 ns clocks. ``scan_en`` and ``scan_mode`` have no arcs, because both modes
hold them constant. Drive them as static signals, settled before the first shift or
capture edge.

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
5. Clear the channel's bit in ``REFUSED_LO``, set it in ``ENABLE_LO``, then read
   ``ACTIVE`` and ``REFUSED`` until one of them shows the channel.

To change the aiding rate or the integration length of a tracking channel, write word 7:
the low half first and the high half last, at least two integrations before ``sfrom``.

To stop a channel, set its bit in ``PARK_LO`` and wait until its ``ACTIVE`` bit clears
before you rewrite its state. If you have just enabled the channel, first wait until
``ACTIVE`` or ``REFUSED`` shows it, and only then set the ``PARK_LO`` bit. A park that
meets the enable's load can set and clear ``ACTIVE`` between two of your reads.

Dump stream
-----------

Keep ``dump_tready`` high whenever you can. With it held high no dump is lost. Each
engine holds one finished dump for the stream, and the streamer sends whole dumps from
the two engines in turn. When a second boundary of an engine comes before its dump has
left, the engine waits for the stream, at most 64 cycles. A dump whose boundary has waited
that long is lost, counted in ``LOST0`` or ``LOST1``, and flagged in bit 9 of the
channel's next dump, whose sequence number shows the gap. The loop processor is fed
either way, so the loops keep tracking through a stalled consumer. A stall of more than
about 10 cycles while a dump of an engine leaves can therefore lose that engine's next
dump, if its boundary is already waiting.

After a core reset, discard a dump that ended without ``dump_tlast``.

Results
-------

Each figure is from the run named beside it.

============================== ============================== ===================== ===
Figure                         Value                          Source                Run
============================== ============================== ===================== ===
Power, idle                    8.18 mW, SRAMs 0.11 mW         ``make check-power``  35
Power, full load (32 channels) 115.4 mW, SRAMs 9.87 mW, clock ``make check-power``  35
                               tree 23.8 mW
Power, whole workload run      68.1 mW                        sign-off              35
Static drop, ``VDD``           0.11 % at the workload power   sign-off              35
Mean clock arrival, slow       ``clk`` 2.206 ns,              sign-off              35
                               ``port_clk`` 1.088 ns
Mean clock arrival, typical    ``clk`` 1.381 ns,              sign-off              35
                               ``port_clk`` 0.689 ns
Mean clock arrival, fast       ``clk`` 0.918 ns,              sign-off              35
                               ``port_clk`` 0.466 ns
============================== ============================== ===================== ===

Power is at the typical corner with extracted parasitics. The idle and full load figures
are 5,000-cycle windows of the idle and 32-channel workload runs on the final netlist.
Sign-off averages its workload run from reset on, idle start included, and takes the
static drop at that power, so the drop at full load is about 1.7 times its figure.

Open items
----------

* Nothing stands in ``signoff/pending``. The README names the sign-off run of each
  release.
* DRC ran without the kit's extra rules and without density, and the SRAMs were black
  boxes in DRC and LVS. Four of the six parts of the extra rules ran on the layout of
  releases 1.0 to 1.3 and found nothing (Metal1 to Metal5 with vias and fill, and the latch-up rules LU.a, LU.d
  and LU.d1). The front-end rules and the latch-up rules LU.c and LU.c1 did not end
  within three hours.
* The static drop rests on ideal sources at the block's pins, until your bumps and grid
  are known.
* The models are written in the functional mode and serve the shift mode through the
  scan ports' arcs. ``scan_en``, ``scan_mode`` and the capture cycle have no arcs, and no
  test patterns are delivered.
* The SPEF in the hand-off comes from the layout tool's extraction, whose total
  capacitance is 4.7 % above that of sign-off's own extraction of the same layout, 2.4 %
  of it the metal fill that sign-off's extraction leaves out. With the delivered SPEF the
  block's worst setup slack at slow is 0.081 ns, against sign-off's 0.244 ns, and its
  worst hold slack at fast 0.084 ns, against 0.082 ns (run 35).
* Sign-off's proof of the synthesized netlist against the RTL leaves 31 of 59,859 compare
  points, high bits of the loop processor's multiplier, to 20,000 random cycles. The
  project's own proof of the final netlist against the RTL (``make equivalence``, which
  CI runs) ended EQUIVALENT over the whole netlist, with ``scan_en`` and ``scan_mode``
  held at 0.

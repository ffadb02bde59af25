Drongo-CE integration notes
===========================

These notes are for the chip team that places Drongo-CE. The GPU has eight
copy engines, each with one instance of the block. Port behaviour is in
*Drongo-CE interface*; this page covers what the surroundings must provide.

Clocks
------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 200 MHz, asynchronous to each other.
In scan shift both ports carry the 100 MHz shift clock. The block's clock tree
is built from the ``clk`` pin at the middle of the north edge, with at most
350 ps of insertion and 80 ps of skew over every register and the 16 macro
clock pins, so that it matches the fabric hub's and the MMU's trees. Port
budgets (AXI4 400 ps, descriptor 450 ps, MMU 500 ps, ring 2 ns) count from
the mean clock arrival at the block's registers, and every port is registered
next to its pin. Each switching port sees one buffer at the pin: a ``BUFx2``,
or on 521 inputs a hold buffer (``HB1xp67``, ``HB2xp67``) that hold repair
put in its place, so a port's load and drive are those of one small cell.

Resets
------

``rst_n`` must be the same reset as the fabric hub's AXI4 port and the MMU's
side of the translation, fault record and replay ports. AXI4 resets both ends
of an interface together; if the hub kept an outstanding read across a core
reset, its data would land on a tag that the block has given out again. The
descriptor source is not reset with the core: it sees ``desc_ready`` fall on a
clock edge and may lose the descriptors in flight, as does the block.
``ring_rst_n`` resets the whole register ring. Either reset may be asserted
alone. ``rst_n`` must stay low for at least two ``clk`` cycles, or the ring
side may miss the core reset and not send ``TAG_SHARE`` to the core again.
``ring_rst_n`` may be of any width.

Fabric hub
----------

- Reads are INCR bursts of one or two 64-byte beats with ``ARID`` = tag (256
  IDs). The hub may return beats of different IDs interleaved in any order.
- Writes are single 64-byte beats with ``AWID`` = stream. The hub must accept
  AWs up to 72 beats ahead of their W data, and W data ahead of its AW, as AXI4
  allows.
- For full rate the hub must keep one stream's writes in flight back to back
  (same ID) and return their B responses in order within 128 cycles of the W
  beat; it must not hold a write until an earlier write of the same ID has
  completed.
- Read data must return within 256 cycles of the AR, and translations within
  64 cycles, for the rates of *Drongo-CE interface*, section *Rates and
  latencies*. Longer latencies lower the rate but never the correctness.

MMU
---

The MMU answers each translation request once, in any order, and keeps a
page's mapping fixed while a copy uses it, since the block translates only
the first chunk of each destination page of a copy. It receives one fault
record per faulted translation and per chunk with an AXI error, and replays a
tag only after it has received that tag's fault record.

Power
-----

Signals use M1 to M7. M8 and M9 carry power as a mesh, fed from the chip's
bumps: each rail (VDD and VSS) on a 50 um grid with pads of 16 um. The block's
static IR drop is judged with each bump fed as points under its pad. For the
block's own sign-off, each rail's bumps are placed 50 um apart over the core,
the first VDD bump 25 um in from the core's lower left corner and the VSS
bumps 25 um from them in x and y. Each bump is fed at points every 4 um along
the M9 straps of its rail under its 16 um pad (``signoff/power_sources.toml``,
written by ``make power-sources``). The
requirement of 2% per rail (12.6 mV at 0.63 V) is the whole chip's; the block
is closed against that figure at its own level, and the chip's share above it
must be added when the levels are combined.

Hand-off
--------

``make handoff`` writes the views of Rev A to ``build/handoff/drongo_ce``, and
``make handoff HANDOFF_LEVEL=drongo_ce_revb`` those of Rev B to
``build/handoff/drongo_ce_revb``. Each builds its level's layout first if
it is not there.
The Liberty, LEF, SDC and timing reports are written from the routed
database and its extracted wires, with the clocks propagated, in one session
for each corner (SS, TT, FF) and mode (func, shift). The file names below
are Rev A's. Rev B's begin with ``drongo_ce_revb``, and the block's cell is
``drongo_ce`` in both.

===============  ==================================  =============================================================
view             file                                how it was built
===============  ==================================  =============================================================
layout           ``drongo_ce.final.gds``             final DEF streamed by KLayout with the kit's cell layouts, the
                                                     memories as empty cells
abstract         ``drongo_ce.lef``                   ``write_abstract_lef``, SS functional session
timing models    ``drongo_ce_slow.lib``,             ``write_timing_model``, functional session of each corner
                 ``drongo_ce_typical.lib``,
                 ``drongo_ce_fast.lib``
netlist          ``drongo_ce.final.v``               the router's final netlist
parasitics       ``drongo_ce.final.spef``            extraction of the routed block
constraints      ``drongo_ce_func.sdc``,             ``write_sdc`` from ``constraints/func.sdc`` and
                 ``drongo_ce_shift.sdc``             ``constraints/shift.sdc``, SS session of each mode
pin order        ``drongo_ce.pin_order.tsv``         ``scripts/pin_order.py`` on the final DEF
timing           ``timing/<mode>_<corner>.rpt``,     every session, one line a session in the summary
                 ``timing/summary.txt``
===============  ==================================  =============================================================

The pin order gives each signal pin its edge, its place along that edge (west
to east on the north and south edges, south to north on the east and west
ones, counted from 1), its layer and the centre of its shape in um. The
supply pins are the M9 straps over the core and are not listed. Each timing
report holds the worst setup and hold path of each path group, the worst
input and output slack of each interface (``axi_``, ``desc_``, ``mmu_``,
``ring_in_`` with ``ring_out_``, and the scan chain ports) and the insertion
delay and skew of ``clk`` and ``ring_clk`` over the register and memory clock
pins. The folder's ``README.rst`` lists the same files with their sources.

The Liberty models do not depend on the constraints' port driver (``BUFx4``):
models written from the final layout with and without it were the same file,
though the driver moves an input path's arrival by about 20 ps in a timing
session. Every arc that passes a memory rests on the memories' typical-only
timing, so those figures are estimates.

Rev A and Rev B
~~~~~~~~~~~~~~~

Rev B is a metal-only change of Rev A, built on Rev A's routed database. A
block placed for Rev A takes Rev B without any change around it:

=====================  ================================================  ===============================
item                   Rev B against Rev A                               checked by
=====================  ================================================  ===============================
GDS below M1           the same on every layer of the kit's layer map    ``make revb-xor``
                       below M1
pins and pin order     the same                                          the two ``pin_order.tsv`` files
cells                  the same, with 23 spare gates connected (12 for   ``make revb-gates``
                       change (a), 11 for change (b))
M1 and above           wires of the changed nets, on M2 to M7            ``make revb-xor`` (area by
                                                                         layer, for information)
timing                 each level's figures, in its own reports          ``timing/`` of each level
=====================  ================================================  ===============================

``make revb-xor`` compares the flattened top cells tile by tile (20 um tiles)
on every layer of the kit's layer map and fails on any difference below M1.
Below M1 means every layer outside the metal stack from M1 up in the kit's
connectivity, so the implant, Vt and cell boundary layers count too. Each
level's Liberty, LEF and SPEF belong to that level alone, so a chip built with
Rev B takes all of Rev B's views.

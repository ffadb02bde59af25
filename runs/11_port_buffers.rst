Port buffers
============

The whole sign-off of the final layout (record *Sign-off*, flow of commit
09a8b13) failed one item of its electrical check::

    FAIL  electrical   12 of 13 items passed, 9227 s
            fail port_buffers: 911 ports meet logic with no buffer or pad between: axi_arready, axi_arvalid, axi_awvalid, axi_bid[0], axi_bid[1] and 906 more

Sign-off wants a buffer between every switching port and the logic behind
it. The flow buffered no port on purpose. Ports that the synthesized netlist
already drove from a buffer, and inputs whose hold repair put a delay cell
first, passed by chance. The other 911 met a flop or a gate: 489 outputs came
straight from a flop's QN (most of ``axi_wdata`` and ``axi_wstrb``), and the
inputs went into the first mux of their port register (``axi_rdata`` into the
reorder skids, ``mmu_rsp_*`` into the response register).

Fix
---

The placement repair stage now puts a ``BUFx2`` on every input and output
port before it repairs design rules (``buffer_ports -inputs -outputs``, 950
inputs and 982 outputs, the clock ports and the constant ones left out). The
placer's legalizer moves them next to their pins, and repair may resize them.
Stages 1 to 6 are unchanged, so the layout was rebuilt from
``7_place_repair`` (``make route gds``, four threads, about 8 minutes).

Results
-------

``signoff run --only slack,electrical`` on the new layout found every one of
the 1,978 switching ports behind a buffer, ``--only routing`` passed (6 of 6
items, 1.144 m of wire), and the layout's own checks
(``make own-checks``, ``make loop-margin LOOP_STAGE=11_finish``) passed.

====================================  ==================  ==================
routed block                          flow of 09a8b13     with port buffers
====================================  ==================  ==================
ports meeting logic (sign-off)        911                 0
setup WNS at SS, extracted            +60.5 ps            +84.0 ps
hold at SS / FF, extracted            +23.0 / +8.1 ps     +17.3 / +5.4 ps
sign-off's worst hold, ``func`` FF    +8.0 ps             +3.3 ps
cells in the final netlist            134,358             131,536
hold buffers                          19,183              14,055
utilization                           52.17%              51.86%
SLVT share                            6.53%               7.14%
clk insertion / skew                  333.2 / 58.8 ps     333.0 / 75.9 ps
ring_clk insertion / skew             229.5 / 5.8 ps      210.2 / 9.2 ps
detailed route violations             0                   0
Rev B (a) cost, 12 gates              76.9 ps             80.0 ps
Rev B (b) cost, 11 gates              130.9 ps            138.4 ps
loop margins, drain / splitter        474.5 / 356.8 ps    408.6 / 357.3 ps
====================================  ==================  ==================

The input buffers add delay ahead of the port registers, so 5,128 fewer hold
buffers were needed, most of them on the AXI4 read data. Hold at the fast
corner is thinner (+3.3 ps in sign-off's timing) but met. The clock skew rose
by 17 ps, all of it between the memories (earliest 257.1 ps) and the latest
carry register (333.0 ps); it stays within the specification's 80 ps. The
whole sign-off has not yet run on this layout, so the electrical item stays
listed in ``signoff/pending`` until it does.

.. ---------------------------------------------------------------------------
.. top_sizing.rst : top cells by unit, reset loads and read path depth
.. ---------------------------------------------------------------------------

Top sizing by unit
==================

1. Runs
-------

The top of run C4 has 33,789 synthesized cells by the sign-off command's
count, against the planned 19,000. Its synthesis flattens the design, and
only registers keep their instance paths, so the netlist gives no cell count
by unit. Run H1 synthesized the top's RTL of commit adeae4d (unchanged since
commit 1aaa051) again with the flow's settings (slow corner libraries, the
lane views of run L9, the same excluded cells, registers kept with their
polarity, the functional constraints) and with every module kept, logic
still being optimized across module borders. It ran at two threads from a
script outside the project and is not a step of the flow. Cells and
registers were then counted by the top-level instance of their path.

Two further figures were read from run C4 without a new layout run. The
loads of the reset copies were counted at the reset pins of the synthesized
netlist, and the recovery and removal slacks taken from its ``make
flat-timing`` reports. The read sequencers' logic depth was timed in OpenSTA
on the same synthesized netlist with the slow corner libraries, the
functional constraints with their 5% derate, ideal clocks and no wires.

2. Figures
----------

The flat synthesis of run C4 and run H1 are compared in the following table.
Every cell type other than the smallest buffer has the same count in both.

==================================  =============  =============
Figure                              C4 (flat)      H1 (modules)
==================================  =============  =============
Standard cells                      33,789         34,471
Registers                           6,062          6,062
Clock gates                         16             16
Smallest buffers                    313            995
of them on tied SRAM pins           12             563
Standard-cell area (um2)            548,594        553,544
Estimated slack (synthesis)         +0.19 ns       +0.19 ns
==================================  =============  =============

The 682 extra buffers lie at module borders. In H1 each SRAM wrapper fans
out its own tied byte-mask and test pins (62 buffers a bank pair), where the
flat netlist shares one tree for all 19 SRAMs. The registers of each unit in
H1 are the same as those found in the flat netlist by instance path. The
cells that H1 left at the top level (951) were traced to the registers that
drive them: 289 come from ``u_row_in`` alone and 124 from ``u_row_in`` with
the scheduler's keep marks, 279 from ``u_reorder`` (its entry flags and head
sequence), 184 from ``u_row_writer`` (the write data buffers to the banks)
and the rest from resets and smaller joins. The table of the specification,
section 3.2, leaves out the 551 extra buffers on tied pins, so its total is
33,920.

The head loops of the read sequencers, from ``head_valid`` to ``head``,
carry the following gate delays at the slow corner, against 7.49 ns
required.

=====  ======================  ======================
Lane   Window sequencer (ns)   Template sequencer (ns)
=====  ======================  ======================
0      4.12                    4.61
1      4.36                    4.84
2      4.71                    4.78
3      4.25                    4.34
=====  ======================  ======================

The worst path to the read address register
(``u_read_sched.rd_addr_even[54]``, from lane 1's template sequencer) takes
4.45 ns. The pending list had carried 4.6 to 4.9 ns for the same paths. In
the flat timing of run C4 the least recovery slack on a reset copy's net is
+0.767 ns (``u_rst_copy_rows`` to ``u_row_writer.wr_sel[5]``) and the least
removal slack +0.200 ns (``u_rst_copy_pair0`` to
``u_bank_cur_p0.rd_data_odd[1]``, fast corner).

3. Outcome
----------

No unit holds far more registers than its function needs, and the planned
top size is corrected to about 34,000 cells. The reset loads and the
sequencers' logic depth miss no limit and stand in the specification as
design figures. The rows ``top_cells``, ``top_reset_fanout`` and
``row_in_logic_depth`` leave the pending list.

4. Not checked
--------------

The H1 netlist was not proven equal to the flat one, and no layout or
sign-off check ran on it. The register bits that each function needs were
counted by hand from the RTL. The cells between units are attributed by
tracing, not by the synthesis. The depth figures have no wires or clock
tree and are not a timing result.

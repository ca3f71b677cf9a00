.. ---------------------------------------------------------------------------
.. top_closure.rst : top timing, antenna and DRC closure runs
.. ---------------------------------------------------------------------------

Top closure runs
================

1. Causes
---------

Run T7, the first whole sign-off run of the top, failed on setup (-0.134 ns
at 49 endpoints, SRAM read paths), on slew and load at nine pins, on two
antenna nets, on one NWell spacing fault and on the gate-level bench from a
random start. The runs in this record found five causes.

- The banks' SRAM output registers stood 200 to 880 um from their data pins,
  in the spine, where the placer had drawn them (run W1, measured on its
  final database). A 512x64 read takes 6.8 ns of the 7.936 ns cycle at the
  slow corner, so the wire to the register was the miss.
- Rows ended 2 um short of the SRAMs, and a row-end cell's NWell then stood
  under 1.8 um from the SRAM's own (NW.b1).
- The repair round after the detailed route reroutes the nets it changes,
  and some came out longer than estimated, and longer nets broke the
  antenna ratio after the last antenna repair.
- The platform's RC script sets the vias' resistance for its estimates, and
  in this router the setting reaches the technology that extraction reads:
  Via1 to Via4 stood at 0.002 ohm against the technology LEF's 20. A 1.4 mm
  writer net of run B1 extracted at 1,466 ohm in the flow and 4,731 ohm with
  the LEF's values, which is what the sign-off command's extraction gave
  (4,768 ohm). The flow's setup and slew were therefore optimistic by 0.1 to
  0.23 ns and up to 2.4 times, and its estimates before routing more so.
- The lane's assertions judged the lane from the first edge, before the
  top's synchronized reset reached it, and the bench judged the ports after
  shift mode, whose scan loads fill every register of the netlist.

2. Fixes
--------

Each fix is a commit of its own.

- The 1,084 registers whose D pin meets an SRAM data output are put in the
  nearest row under or over their pin and held there through the global
  placement (flow/lk_tracker/place_pre.tcl), as the architecture places
  them.
- Rows end 3 um short of every macro (flow/lk_tracker/floorplan.tcl).
- A second repair round follows the first, then diodes on the routed wires
  until the antenna check is clean (flow/lk_tracker/route_post.tcl), and
  each lane input gets a diode in the row beside its pin before routing
  (flow/lk_tracker/place_post.tcl). The slew and load repair on the
  extracted wires keeps a margin of 25% and 20%.
- Extraction takes the cut layers' resistance from the technology LEF, and
  the estimates of every stage come from the extraction rules with those
  values (flow/common/setup.tcl, tools/estimates.tcl).
- The lane's checks wait for a reset of six cycles or more after any shift
  mode, and the bench's monitors and scoreboard stop judging while test_mode
  is 1 and start again at the next reset. The lane's synthesized netlist is
  the same file.

3. Runs
-------

B1 and B2 are scratch runs on the flow of commit b4ddb9c with the first
three fixes in turn (B1 without the second repair round and the margins).
C1 is the main build with the corrected extraction, whose first repair
round after the route added 761 buffers and 823 hold buffers and whose
reroute ended with 622 violations, so the stage stopped at extraction
(RCX-0577). C2 adds the estimates from the extraction rules, C3 the lane
input diodes and the diode-only antenna repair, and C4 the slew and load
round on the routed wires (flow of commit ed5688b). All ran at eight
threads. The sign-off figures of B1 to C4 are from runs of the command with
``--only placement,routing,antenna,slack,electrical`` (B1 and B2 without
routing), so DRC, LVS and the other checks were not run on them. The
following table gives the figures, with T7's whole run for comparison.

=====================  ======  ======  ======  ======  ======  ======
Figure                 T7      B1      B2      C2      C3      C4
=====================  ======  ======  ======  ======  ======  ======
Flow setup (ns)        -0.032  -0.201  +0.225  +0.310  +0.135  +0.135
Flow hold, fast (ns)   +0.122  +0.113  +0.113  +0.109  +0.109  +0.109
Sign-off setup (ns)    -0.134  -0.334  -0.008  pass    pass    pass
Endpoints missing      49      2       1       0       0       0
Slew / load faults     9 / 1   6 / 0   5 / 0   1 / 2   2 / 2   0 / 0
Antenna nets           2       0       0       12      0       0
=====================  ======  ======  ======  ======  ======  ======

In B1 the SRAM read paths passed; the two misses were a read sequencer path
into u_read_sched.tpl_tag[38], whose last gate drove 410 um of wire, and an
input port path. B2's one miss was a return tier path (-0.008 ns). In C2
every slack item passed, but the antenna check failed on 12 nets (lane
inputs, the writer's nets into the pair-row buffers, return tier gates):
the router's antenna repair had used bridges only, which the sign-off
command's check did not accept. C2's electrical misses were a slew 0.6%
over the limit at a pair-row buffer and two loads, 333 and 302 fF against
300. In C3 the antenna check passed, and two buffers from the second
round's setup repair broke the load limit once routed (rebuffer15541/X at
379 fF), which the flow's own extraction also showed (360 fF). C4's round
on the routed wires added 8 buffers on 7 nets and rerouted 13, and every
item of the five checks passed.

4. Whole sign-off run of C4
---------------------------

``signoff run signoff/lk_tracker.toml --record`` on run C4's GDS (the
lanes of run L9 merged), DEF and synthesized netlist, with the lane's
whole run of L9 in its report folder, took 31 minutes (DRC 1,846 s) and
gave SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, faults and record
had nothing to judge. The run rewrote the top's rows of runs/signoff.csv.
Its figures against T7's whole run are given in the following table.

=========================  ==================  ==================
Figure                     T7                  C4
=========================  ==================  ==================
Setup slack, slow          -0.134 ns           +0.159 ns
Hold slack                 +0.110 ns           +0.136 ns
Cell area                  767,620 um2         765,950 um2
Wire length                5,700,730 um        5,797,340 um
Power (workload, typical)  114.1 mW            110.2 mW
Synthesized cells          33,736              33,789
=========================  ==================  ==================

Static IR drop is 0.54% on VDD and 0.19% on VSS against 2%. The worst
setup path is now an SRAM read of u_bank_prev_p0 into its output register,
the worst hold path a read address into u_bank_prev_p1, and the port
registers of clk lie within 87 ps of their mean. The last lines of the run
are these.

::

    PASS  lvs          12 of 12 items passed, 941 s
    PASS  mutants      2 of 2 items passed, 1007 s
    PASS  drc          3 of 3 items passed, 1846 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lk_tracker: 30 passed; not applicable: frozen, rebuilt, faults, record

5. Open items and further runs
------------------------------

The SRAM clocks lead their output registers by -0.278 to +0.098 ns at the
slow corner, since no lead is set after the tree; with the registers at
the pins the read paths pass without one. The trial global route still
counts 6,289 tracks over capacity, which the detailed route clears. A
probe ran a copy of the kit's antenna deck, changed at run time so that a
driver joined only on a higher metal does not count as a diode, on C4's
GDS: it ran all 31 rules in 29 minutes and found no marker. The probe is not
a project check and was not seen failing on a bad input.

The whole runs of L9 and C4 were made on the main build stage by stage.
One call of ``make signoff`` on a clean checkout of commit cd4871a at four
threads then rebuilt both levels with the same flow figures (top setup
+0.135 ns, hold +0.109 ns), passed every project check and gave SIGNOFF
PASS at both levels, with the record check within 2% (55 minutes); its lock
check had nothing to compare in that folder.

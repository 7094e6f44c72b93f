Release 1.2 ECO trials
======================

The ECO of release 1.2 was built up in nine trials, eco-1 to eco-9, each a run
of the change stage (``flow/crack_eco.tcl``) on release 1.1's final database
(release-2's layout, final DEF SHA-256 7bd653f5), then of release 1.1's own ECO
and final stages, on 8 threads. Each trial changed what the one before it showed
wrong. The figures are the flow's own, on its extraction, against release 1.1's
0.332 ns of setup and 0.108 ns of hold on the same extraction. Trials eco-6 to
eco-8 were also checked by the ECO's sign-off with ``--only``.

Gate-level change
-----------------

The change is ``flow/crack_eco_change.sv``, a module of combinational logic
whose ports stand for nets of the routed netlist, mapped by synthesis with the
release's cell set to 267 cells, and 34 scan flops that the stage creates under
the names that synthesis gives the patched RTL's registers:

==============================  ================================================
Group                           In the routed netlist
==============================  ================================================
walk registers (26)             ``reach_first``, ``reach_last``, ``first_high``,
                                ``last_low``, ``last_high`` of
                                ``u_crack_follower``, from ``length``,
                                ``end_line``, ``end_col`` and the strip's open
                                flags
length limit (8)                ``crack_limit``, which takes over every load of
                                ``crack_length`` but its scan path and its own
                                hold gate
record fields                   the D inputs of record bits 0.10:2 and 1.18:0
                                become old D or the field at ``load_crack``,
                                rebuilt from ``state``, ``hit``, ``map_stage``,
                                ``record_valid``, ``cls_we``, ``cls_strip`` and
                                ``proc_strip``
ID                              the D inputs of ``reg_rdata[1:0]`` at address 0
==============================  ================================================

Trials
------

==========  ===============================================  ============================================
Trial       Change against the trial before                  Result
==========  ===============================================  ============================================
eco-1       change mapped for area; each new cell at the     setup -1.72 ns after routing: ripple chains
            mean of every pin on its nets                    of ``fa_1`` took 6 ns; a hold repair to
                                                             0.1 ns changed 1,176 cells across the block;
                                                             stopped
eco-2       change mapped at a 6 ns period; anchors are      setup -5.61 ns: a point cluster legalized
            the drivers of inputs and the loads of outputs   over 200 um of the street in no order, 200
                                                             to 450 um of wire between single-size gates
eco-3       groups started at one point, legalized           11,909 detailed-route violations; stopped
eco-4       the placer spreads the groups at density 0.9     incremental global route 346 edges over;
                                                             setup -5.35 ns after routing
eco-5       density 0.75, release cells and untouched        routed clean; repair to +0.157 ns, the worst
            nets held out of the repairs                     path from ``reach_first`` through the masked
                                                             ``crack_length`` to ``pos_word``
eco-6       ``crack_limit`` registers in place of masking    setup back at 0.332 ns; but release 1.1's
            gates (RTL patch changed)                        ECO stage found two of the change's nets
                                                             over the slew limit and resized seven
                                                             release drivers; sign-off: equiv and gatesim
                                                             failed (the limit took ``crack_length``'s own
                                                             hold gate), frozen placement failed (nine
                                                             release cells moved by the repair's
                                                             legalization), clock slew 202 ps
eco-7       hold gate kept; release cells locked through     frozen, equiv and gatesim pass; clock slew
            the repairs; rounds until no pin is over a       161 ps at tt on 12 pins (the new registers
            limit; new registers on the nearest leaves,      on the nearest leaves, three a leaf)
            three a leaf
eco-8       two leaf buffers of their own, copies of the     clock slew 276 ps at tt on the 26 walk
            nearest leaf buffer                              registers behind one buffer
eco-9       six leaf buffers, seven registers at most;       see below
            release nets that break the antenna rule
            after the router moved them may take a diode
==========  ===============================================  ============================================

Trial eco-7 ran three times while
its repair rounds were fixed: the first left four release nets over the slew
limit, which it could not buffer while they were held, and the second stopped
its rounds with setup at +0.178 ns, since it judged only the limits. Trial eco-8 also
stopped in release 1.1's ECO stage on an antenna fault of ``net3960``, a
release net that the router had moved, which the change stage could not repair
because the net was held.

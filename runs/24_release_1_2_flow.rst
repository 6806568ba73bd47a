Flow of release 1.2
===================

Release 1.2 is built by the full flow from its RTL on the floorplan of release 1.1. The flow was changed and judged stage by stage in private copies of the tree, first on release 1.1's RTL and then on interim release 1.2 RTL, with 3 to 6 threads for the router and 3 to 6 cores for sign-off. The figures below come from the flow's own reports and from sign-off runs limited to the checks named.

Outline
-------

The floorplan sized the core from the cell area at 46% utilization. Release 1.2 has about 700 cells fewer, which would have given another outline, so the core is fixed in the settings at release 1.1's 1,880.64 x 1,175.58 um and the floorplan check holds it there. The interim RTL placed at 45.86% on release 1.1's RTL and the macro places, pins and pin order followed unchanged.

Clock leaves
------------

The tree builder filled each leaf up to 8 sinks within clusters of at most 60 um. On release 1.1's RTL with the saturation flags (4,745 sinks), the cluster size decided the leaf count:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - cluster, um
     - leaf buffers
     - sinks a leaf
     - latency, slow (ns)
     - skew, slow (ns)
   * - 60
     - 1,109
     - 4.3
     - 1.524 to 1.638
     - 0.113
   * - 100
     - 678
     - 7.0
     - 1.699 to 1.803
     - 0.104
   * - 150
     - 639
     - 7.4
     - 1.747 to 1.851
     - 0.104
   * - 250
     - 967
     - 4.9
     - 1.612 to 1.699
     - 0.087

At 150 um the stage stopped, because every leaf of tap memory 5's output registers held 8 loads and the memory's clock pin had nowhere to go. 100 um was taken. With it and the gate moves below, release 1.1's RTL routed with no overflow and a setup slack of +0.719 ns at the slow corner by the flow's extraction, and sign-off's power check (``--only power``) read 41.896 mW against 42.422 mW, so the fuller leaves alone save about 0.5 mW.

Clock gates
-----------

Global placement left the gates of release 1.1 100 to 270 um from the median of their registers, near their enables, since a clock net weighs little in placement. Each gate is now moved to the median of its registers and legalized. On the interim RTL the registers of a gate spread up to 807 x 393 um (level 1 of ``fir_sum``, fed by all six filter groups), and the tap memories' output registers up to 570 um along the memory's pin edge. The registers of a gate are therefore split at the median of their longer side until a cluster spans at most a set distance, and each cluster gets a copy of the gate:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - span, smallest cluster
     - copies
     - leaf buffers
     - skew, slow (ns)
     - worst enable at the tree (ns)
   * - none
     - 0
     - 720
     - 0.128
     -
   * - 150 um, 8 registers
     - 116
     - 867
     - 0.112
     - +1.298
   * - 300 um, 24 registers
     - 31
     - 747
     - 0.090
     - +1.727

Small clusters cost leaves, since a cluster of 11 to 14 registers needs two half-full leaves, and each copy's clock pin switches in every cycle. 300 um with at least 24 registers a cluster was taken. Every gate enable reached its gate with at least +2.05 ns at placement with ideal clocks and +1.73 ns with the tree, against the 1.5 ns that review row P1 asks at placement. The worst enable is the reset term, from the core reset synchronizer through the reset net's buffers.

Global route
------------

The interim RTL overflowed by 2 to 3 tracks in the channel east of the core, between x 1,908 and 1,921 um, beside the delay memory, where the wires to the drive and DAC pins pass it. The memory stands flush with the core's east edge, so those wires run in the 20 um channel to the die edge. A capacity adjustment on that channel alone made it worse (29 tracks), and was dropped. Metal2's adjustment of 0.65, which keeps it sparse for the detailed router, was lowered to 0.5: the global route then left no overflow, with setup +0.469 ns at the slow corner, and detailed routing took 20 s with no violation. The final RTL still overflowed by one track at 0.5 (x 1,900.8 to 1,908 um, y 547 um). Metal2 at 0.4 and, separately, Metal4 at 0.05 both left none with the same setup slack, and Metal2 at 0.4 was taken.

Memory clocks
-------------

A memory's clock pin joined the leaf of its output registers after the tree was built. Those registers now stand behind a gate, so the pin first took the leaf that feeds the gate. The full sign-off of the interim RTL (below) then passed, but the own clock tree check failed: at the slow corner the memories saw the edge at 1.226 to 1.274 ns and the flops at 1.716 to 1.846 ns, 0.621 ns of skew against 0.6. Each memory now takes the nearest ungated leaf of other registers with a free load, which the tree balances with the rest. The first version of that rule took the nearest leaf of any clock, and tap memory 0 landed on a ``cfg_clk`` leaf. The next sign-off found it at once: 285 unlisted crossings into that memory, the macro's clock pin unlike the RTL's in the equivalence checks, and a final netlist that failed the bench from cycle 438. The rule now takes only leaves of the memory's own tree and stops the stage otherwise.

Sign-off of the interim RTL
---------------------------

``make signoff`` on a copy of commit 1d760ed with the interim RTL gave 26 checks passed and failed ``mutants``, ``rtl`` and ``record``, with 31.509 mW on the workload, setup +0.505 ns and hold +0.070 ns. ``record`` compares with release 1.1's figures and is renewed with the release. The ``rtl`` check and the mutant check's proofs both stopped on the lane buffer entries, written from eight gated clocks into an unpacked array, which sign-off's reader left as a memory cell (``$mem_v2``) that no Liberty file holds. Without its proofs the mutant check set no survivor aside, and 25 of 30 mutants were caught, under the bar of 85%. The entries are now one packed register.

Not done here: the kit's extra DRC rules, and detailed routing of any variant but the ones taken.

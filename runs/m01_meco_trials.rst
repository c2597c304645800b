m01 to m03: trials of the metal-only stages
===========================================

Trials of the ``meco`` stages on release 1.3's routed base (run f14's
database, equal to run f15's), each in a scratch folder and at fewer
threads than the flow's eight, so their routes are not those of a build.
Each decided a rule of the stages (see Implementation plan, Metal-only
revision).

m01: blocked spare pins and a clock net on TopMetal1
----------------------------------------------------

The first patch took 44 spares and changed 101 nets, and its route of the
changed nets alone stopped with 22 router violations::

   violation type: Short
       srcs: net:meco_trial_inverted net:net16544
       bbox = (546.6200, 1312.3550) - (546.8200, 1312.6450) on Layer Metal2

Twenty were shorts at ten spare pins, each under another net's Metal2: the
base router was free to run over the pins of unused spares. With the twelve
nets over them routed again too, the change routed clean, but the splice
found 3 TopMetal1 and 2 TopVia1 shapes removed: the free sink that the base
reserved for cluster c43 is on ``clknet_4_1_0_core_clk_regs``, which is not
a leaf and whose wiring reaches TopMetal1 (the reserved sinks of c02 and c39,
on ``clknet_4_5_0_core_clk_regs``, are the same). Eight changed nets broke an
antenna ratio.

Fixes: a spare with a pin on which no via pad fits clear of another net's
Metal2 is left out of the choice (94 of 696 spares in this base); a mask
flop's cluster must have its reserved sink on a net whose wiring stays
below TopMetal1; the stages run in rounds, the later ones joining spare
diodes at the gate inputs over their ratio.

m02: one packet bit over its capacitance
----------------------------------------

With those rules, one tie net routed alone beside the held tie nets of its
own cluster (c39) found no clean way to its pins, so all tie nets of a
cluster whose spares are used are routed together. The second round (42
spares, 5 of them diodes, 126 nets) routed with 0 violations and 0 antenna
violations, no net outside the change differed from the base, and no shape
changed on TopMetal1 or TopVia1.

The sign-off command ran on that layout without views or record: 29 checks
passed, ``frozen``, ``equiv``, ``rtl``, ``antenna``, ``slack``, ``drc``
(38 minutes), ``lvs`` and ``ir`` among them, setup +0.126 ns, hold +0.056 ns,
power 70.40 mW. ``electrical`` failed::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config.packet[6]$_DFF_PN0_/Q 390 fF (at most 300)

The mux of mask bit 6 stood 660 um from the drive-1 packet register. Fix: a
packet bit whose mux stands far from its register is driven through a spare
buffer beside the register.

m03: router violations chased through held nets
-----------------------------------------------

With six packet bits buffered, and taps also on the buffered nets behind
the packet registers, the first round left one violation and six antenna
nets, and every later round left one to three ``Metal Spacing`` markers of
0.035 to 0.2 um between a rerouted net and a held one, most of them where
the packet bits' far loads meet the configuration decode (x 890 to 980 um,
y 1160 to 1225 um). Routing again the held nets in a violation, or every
held net within 2 um of one, moved the marker to the next held net, and one
such neighbour reached TopMetal1.

Fixes: the packet bits are tapped only on the register's own net, through a
buffer only beyond 500 um; address 8 is decoded from the inverters of the
address bits beside the configuration decode, short nets, rather than from
the long nets of the packet registers; a tie net in a router violation
leaves its cluster out of the next round, and another held net in a
violation is routed again alone.

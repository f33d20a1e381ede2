===============================================================================
r40 band-power revision: clock feeds along given paths, and one open net
===============================================================================

Run r39 left the revision's layout (third ECO pass at commit 8b33852)
failing sign-off on the clk port-register skew (1.075 ns at ss), hold at the
output reorder (-0.090 ns at tt) and 3 slew pins at ss. This run found the
cause of the first two in the route of one clock feed, routed that feed
again along a given path, and ran the second and third passes again in the
rehearsal's clone in the cache folder (7 threads, the first pass kept from
r38 with its stamp written by hand). It also started the release run's
clean checkout. Times are UTC on 2026-12-27.

The feed and its route
======================

clk_feed_0 runs from clkbuf_clk_feed_0 (x 1,071, y 608 um, on the spine)
to the first pass's repeater eco_clock_feed_0 (x 1,612, y 899 um), which
drives the output reorder's five clock gates. In the first pass's result
(r38, trial t2) its wire is 1,594 um long and goes north around u_coef_ram1
up to y 1,175 um, 706 um of it on met2 and 182 um on met1 (the revision's
detailed route had already taken that way, 2,276 um to the gates). Sign-off's
extraction of that database at ss gives the net 1,927 ohm of resistance in
all and 319 fF. The skid registers behind the feed had their clk at 3.597
ns at ss against a mean of 2.960 ns over all clk sinks.

In r39 the third pass's long-feed split put a repeater halfway along that
wire. The new net between the two repeaters got a diode in the first
antenna round, which then routed it afresh with a plain global route (no
guide check in the rounds), up to y 1,591 um; the skid registers' clk
went to 4.067 ns. The hold miss at the output reorder (p1_en[0] to
m_axis_tdata[13] SCD) is a launch from the spine's tap (1.609 ns at tt)
to a capture behind the feed (2.380 ns).

Changes
=======

- 377c8ee: fcf_feed_path.tcl (now fcf_net_path.tcl): a net named in the
  setting is routed again by the pass, with guides along an L or a path
  through given corners on met3 and met4, three gcells wide, and via
  stacks at the pins. The revision's second and third passes and the third
  pass's antenna rounds route clk_feed_0 along the channel south of
  u_coef_ram1 and up the channel between u_coef_ram1 and u_out_ram1: 831
  um from pin to pin. The long-feed split is no longer set.
- cfc029c: the third pass's own settings in config_bandpower_eco_c.mk,
  hashed by the third pass alone, so that a change there keeps the first
  two passes' results (effective settings of all three passes printed
  before and after: equal).
- 46cf30f: the antenna rounds check their global routes' guides as the
  passes do, and a net that a round splits off takes its source net's
  guides (r39: eco_split_net_5, split off in the second round, got 2,350
  um of wire for pins about 420 um apart, and u_coef_store/_1352_/A2 was
  at 1.510 ns of slew at ss). The passes' guide check moved unchanged into
  fcf_guides.tcl.
- 62bd773: net paths generalized to nets with more loads (the path ends at
  the farthest load; every other pin joins it). The third pass routes
  net9316 to u_out_ram1 din0[7] down the channel west of that macro (r39:
  2,285 um around the macro's east side for pins 293 um apart, most of it
  on met1 and met2, and 1.797 ns of slew at ss at din0[7]).

Second pass at commit 377c8ee
=============================

``make REVISION=bandpower FLOW_CORES=7 SIGNOFF_CORES=7 signoff-revision``
from 08:26 (source: r38's first pass, its stamp written by hand). 34 nets
with markers and clk_feed_0 routed again, 286 cells changed, 421 nets
routed again, 73 given back their guides. Router markers by iteration:
3,390, 1,131, 1,049, 438, 211, 118, 54, 51, 51, 13, 12, 12, 6, 6, 6, 6, 6,
11, 10, 10, 9, 8, 8, 8, 8 (35 min). After the edge rewrite no marker lay at
the turned macros' edges. 6_final.odb md5 260d3f47...

Clk arrival at the sinks in sign-off's extraction and timing runs of the
third pass's source, for r38's second pass (t4, the source of r39's third
pass) and for this one:

======  ===============================  ===============================
Corner  r38's second pass (t4)           This second pass
======  ===============================  ===============================
ss      mean 2.960, skid 3.597 ns        mean 2.936, skid 3.245 ns
tt      mean 1.634, skid 2.007 ns        mean 1.621, skid 1.819 ns
ff      mean 1.064, skid 1.306 ns        mean 1.057, skid 1.196 ns
======  ===============================  ===============================

A trial beside it (the path in the third pass only, on r38's second pass)
was stopped at 09:13 in its router (165 markers at iteration 8), since the
second pass above already gave the feed its path.

Third pass at commit 62bd773
============================

The same make from 09:13 in the clone pulled to 62bd773, the first and
second passes' stamps written by hand (their settings at 62bd773 equal
those of 377c8ee). The fresh check of the second pass found no short, so
no neighbours were routed again; 28 nets with markers, clk_feed_0 and
net9316 along their paths, 792 cells changed, 397 nets routed again, 141
given back their guides. Setup repair at ss (sign-off's parasitics of the
second pass): -0.032 ns before, +0.060 ns after two clones on u_registers'
scan enables.

Router markers by iteration: 6,489, 1,609, 1,477, 569, 397, 288, 232, 210,
164, 126, 51, 45, 45, 35, 35, 35, 35, 99, 98, 98, 98, 97, 97, 97, 97 (61
min); after the edge rewrite none at the turned macros' edges. Antenna
rounds: 26, 6 and 0 nets over the ratio; the first round split 4 nets over
94% of a limit, buffered 10 macro inputs, added 18 diodes and gave 6 nets
back their guides. Views written.

Sign-off of this layout (SIGNOFF FAIL, 26 checks passed): failed routing,
LVS and parasitics, all three on one net, and the record (no row for it).
net8069 (driven by wire8070, u_registers' scan enable) has no wire to
u_registers/edge_high[12]$_DFFE_PN1P_/SCE; the pass had cloned its
driver's loads (9 of 20 moved to clone9574 and clone9585), routed the net
again, and the router's report holds no marker within 30 um of that pin.
The rounds did not route the net. Why the router left the pin was not
found. Every other check passed:

=====  ======  ==========  =========
Mode   Corner  Setup (ns)  Hold (ns)
=====  ======  ==========  =========
func   ss      +0.155      +0.334
func   tt      +2.820      +0.143
func   ff      +3.643      +0.087
shift  ss      +0.278      +0.334
shift  tt      +4.780      +0.143
shift  ff      +6.869      +0.087
=====  ======  ==========  =========

clk port-register skew 0.325 ns at ss, 0.200 at tt, 0.128 at ff (at most
0.5); clock-pin slew 121.1 ps at tt; no pin over a slew, load or fanout
limit (worst slew u_in_ram1 addr0[1] 1.074 ns at ss); DRC deck, antenna
and shorts clean; power 144.1 mW at tt; 48,766 cells besides buffers and
ties, cell area 456,916 um2, wire 2,730 mm. Own checks: scan shift,
four-state run, floorplan and macro reset passed; clk insertion delay
3.533 ns at ss (limit 3.5, failed) at u_engine/u_crossbar/launch[61]
(1.993 ns at tt, 1.288 ns at ff); utilization 31.3% (pending item).

The make's whole run, third pass to own checks, took 2 h 13 min (09:13 to
11:26) at 7 threads.

The late branch and the open net
================================

launch[61]'s clk passes clkbuf_clk_feed_7 (0.870 ns at ss) and the gate
u_engine/u_datapath_gate/u_cell_split14 (0.921 ns, on the feed's slew).
clk_feed_7 has 1,943 um of wire since the revision's detailed route, 740
um on met1 and 613 um on met2 (2,596 ohm and 351 fF in sign-off's
extraction of the first pass at ss), around u_bank1 to its five gates.

- 8966fed: the antenna rounds route again a net whose wire misses a load,
  as the timer's annotation report on the round's extraction finds it.
  On this layout's database with that extraction it names net8069 (driver
  wire8070/X, load edge_high[12] SCE); on the second pass's database it
  names none.
- ed6c1a2: the second and third passes route clk_feed_7 along the channel
  between u_coef_ram1 and u_bank1 at y 1,170 um, up the channel west of
  u_bank1 at x 1,071 um and east above it at y 1,600 um; each other pin of
  a net path now joins the path at its nearest point, corners included.

Files: r40_bandpower_layout.png (this third pass's GDS, met1 to met5).

Second and third passes at commit ed6c1a2
=========================================

The same make from 11:35 in the clone pulled to ed6c1a2, the first pass's
stamp written by hand. Second pass: 34 nets with markers, clk_feed_0 and
clk_feed_7 along their paths (clk_feed_7: 772.6 um from the driver to the
gate above u_bank1, its other seven pins joined to the path); router
markers by iteration 3,307, 1,164, 1,098, 428, 287, 133, 82, 82, 18, 18,
11, 11, 4, 4, 4, 4, 4, 9, 8, 8, 8, 8, 8, 8. Clk arrival at the sinks in
sign-off's extraction of it at ss: mean 2.913 ns, launch[61] 3.099 ns
(3.377 ns in the layout above), latest the skid registers at 3.235 ns; at
tt 1.606, 1.729 and 1.811 ns; at ff 1.049, 1.135 and 1.192 ns.

Third pass at commit ed6c1a2 (not finished): 28 nets with markers, the
three net paths, 794 cells changed, 393 nets routed again, 144 given back
their guides; router markers by iteration 6,429, 1,794, 1,563, 647, 309,
226, 198, 179, 157, 147, 105, 47, 47, 35, 35, 35, 35, 102 (iteration 17,
still running at 14:07). The
session ended before its antenna rounds, views and sign-off; the run is
stopped with it, and the release run (below) runs the same passes.

Release run, first part
=======================

A clean clone of commit 377c8ee in the cache folder (with an empty work
folder) ran ``make FLOW_CORES=8 SIGNOFF_CORES=8 final`` (base, 09:13 to
10:22, 69 min) and ``make REVISION=bandpower FLOW_CORES=7 SIGNOFF_CORES=7
final`` (08:41 to 11:54, 3 h 13 min, beside the rehearsal's runs). The
revision's detailed route went 67,034, 51,121, 47,929, 20,280, 10,059, ...
to 456 markers at iteration 14, as in every rehearsal since r36. The clone
was then pulled to commit 3a04c2b and ran ``make REVISION=bandpower
FLOW_CORES=7 SIGNOFF_CORES=7 layout`` from 11:54: its first ECO pass
followed r38's first pass (t2) marker for marker through iteration 13
(325) by 14:07. These runs stop with the session; the release's ``make
signoff`` resumes from the stage stamps after the clone is pulled to the
landing commit.

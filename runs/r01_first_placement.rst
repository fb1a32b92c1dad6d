r01: first synthesis and placement at four channels
====================================================

The whole RTL at four channels went through synthesis, the floorplan, the scan flop swap
and placement on the designed floorplan, to count cells and read placed timing.

Synthesis gave 43,683 standard cells (6,242 registers) besides the ten SRAMs, 7% over the
planned 41,000 at four channels. The core came out at 2803.2 x 2004.6 um from 45%
utilization over the core less the keep-out. Placement holds 55,795 cells (taps, SRAMs and
fill aside), because timing-driven global placement and repair added about 11,800 buffers
and inverters.

=========  ==========  ========  ===========================================
mode       WNS (ns)    TNS (ns)  worst endpoint
=========  ==========  ========  ===========================================
func_a     +0.882      0         g_rot[1].u_rot.u_mix_sin product register
func_b     +3.105      0         same path at 15.625 ns
=========  ==========  ========  ===========================================

Decision: a second synthesis at three channels gave 36,715 cells and, after the same
placement, 47,598. Three channels come nearest the specification's estimate of 40,000
placed cells (7,598 over against 15,795 over), so NUM_CHANNELS is 3 from here on. At three
channels the filter-bank columns did not fit above the keep-out by 4 um, and the floorplan
now raises the core to their height at the same area (aspect 1.36).

Not checked in this run: clock tree, routing, hold, IR drop.

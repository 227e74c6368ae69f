r06 Closing timing against sign-off
===================================

The first whole sign-off run on the routed block of r05 (f9f060b) failed in
three places. Its process was ended by the machine's memory limit after
about 17 minutes, while the sign-off command's DRC, LVS and proof steps ran
side by side with a layout run, so it has no verdict.

- ``structure``: 24 constant outputs and 50 unread inputs, all of them the
  padding bits of the 16-bit pixel containers and the ignored ``tlast`` of
  both inputs. They are now listed under ``[[allow]]`` with their reason.
- ``electrical``: 36 pins over the slew limit, all of them test-enable pins
  of clock gates (up to 6.8 ns against 2.5 ns). The test controls are held
  by case analysis in the functional mode, so repair had left their nets
  unbuffered. Design-rule repair now lifts that case while it runs.
- ``slack``: -0.239 ns on 7 endpoints, where the router's own timer read
  +0.071 ns. The gap came from long nets behind weak cells, whose slew the
  sign-off extraction reads about 10% higher.

The flow gained a repair stage on extracted wires (``flow/eco.tcl``) with the
kit's extraction rules, slews held to 30% of the library limit, a setup
margin, and an area price that lets the resizer spend area on period
(``tools/repair_options.tcl``). Each candidate below was judged with
``signoff run --only slack,electrical`` on its final views.

=====  ===========================================  ===========  =========  ======================================
Run    Change                                       Router WNS   Sign-off   Worst sign-off path
                                                    (ns)         WNS (ns)
=====  ===========================================  ===========  =========  ======================================
r05    first routed block                           +0.071       -0.239     window reference patch to lane 0
a      repair stage, test-control nets repaired     +0.080       -0.300     line buffer pixel to reciprocal code
b      slew margin, area price, macro clock lead    +0.147       -0.105     issued cycle to window 1 code (5)
c      repair margin 0.4 ns                         +0.114       -0.109     issued cycle to window 0 code (8)
d      one issued-cycle copy for each window (RTL)  +0.357       +0.022     none
e      chains end on pipeline valid bits            +0.188       -0.040     issued cycle to window 1 code (4)
f      macro reads set aside during repair          +0.181       +0.036     none
=====  ===========================================  ===========  =========  ======================================

Router WNS is the repair stage's slack on its own extraction, slow corner.
Sign-off WNS is the sign-off command's worst setup slack over both modes and
all corners; the bracketed figure is the number of failing endpoints.
Hold at sign-off stayed between +0.057 and +0.083 ns, and ``electrical``
passed from run b on.

Run d changed the RTL (``6781f7e``). The paths that remained after runs b
and c ran from the sequencer's issued-cycle register to the candidate codes
of both windows, through buffer chains that repair had strung across the
core: the late-column and cycle selects fan out to the wide window
multiplexers. Each window now has its own copy of the register.

Run e moved one flip-flop at the end of each scan chain (below) and so
changed the placement; its near miss came back on the same class of path.
The repair had stopped at the SRAM read paths, which the macros' access time
binds (+0.18 ns on its extraction) and which no repair can better. Run f
sets them aside (``set_false_path -from`` the macros) only while setup is
repaired, and restores them before the block is timed. That run is the one
that went to the whole sign-off (r07).

The reset simulation of the routed netlist of run d showed ``scan_out[3]``
unknown in 591 of 600 cycles. Its chain ended on a line buffer's read
enable, a register with a reset that loads data derived from registers
without one. Chains now end on a reset valid bit of a pipeline.

r05: mutants and the survivors' tests
=====================================

Sign-off's mutant check (``make function``) drew 30 mutants over all modules and 20 in
control logic. The first run, on the bench as first written, caught 26 of 30 and 15 of 20,
which passes both bars (26 and 14). The survivors:

======  ==========================================================  ===============================
mutant  change                                                      answer
======  ==========================================================  ===============================
10      register clock inverted at its mux's inverter                new check
16      bit 7 of the abort word inverted                             new check
21      a register-port request register without reset               invisible at the ports
25      tracker clock gate's test enable inverted                    invisible at the ports
90      a term of the dechirp gate's enable stuck at 0               new check
97      rotator 2's accumulate condition stuck at 1                  invisible at the ports
99      the coefficient read mask's condition inverted               invisible at the ports
103     a term of the tracker gate's enable inverted                 new check
======  ==========================================================  ===============================

The new checks: the register port's outputs may change only within 10 ns after a rising
edge of reg_clk (10); a zero-input regs run cuts a packet while its words flow and compares
the abort word exactly with res_last (16), then runs every channel's loop against the
bench's own model of the channel registers (103); every case run checks that channel 0's
headers come exactly 32,768 core edges apart, also after a cut spectrum (90). Each was seen
to fail on its mutant, by hand in a copy of the RTL and with sign-off's mutated netlist, and
all twelve runs pass on the RTL in 11.9 s.

The other four change nothing that the specification lets a port see. With mutant 21 the
acknowledge synchronizer reads "seen" during a register reset, so the request still clears
at the first reg_clk edge in reset, up to 40 ns later; that only decides whether a cut
write lands, which the specification leaves free. Mutant 25 holds the tracker's gate open,
which costs power only, since every tracker register holds or is reloaded before use.
Mutant 97 accumulates while idle, and the accumulator is cleared at the next branch 0
before any read. Mutant 99 touches the coefficient read mask only in the four cycles after
a coefficient access, in which RUN cannot change. A probe with random input, tracking on and
24 stops spread over frames, half of them restarted within the frame, gave output identical
to the RTL's for all four.

Found on the way: in the zero-input run the spectrum after an overrun came about 100 cycles
early. A later measurement traced it to the run stopping two frames after that swap, so the
transforms lost their fill pauses; the specification now says so.

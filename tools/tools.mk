# Programs behind the flow's steps (tools/README.rst)
SYNTH := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
EQUIV := tools/equiv.sh
SIMULATE := tools/simulate.sh

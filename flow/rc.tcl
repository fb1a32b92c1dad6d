# Wire values and layers, once the design is loaded
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_CLK_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

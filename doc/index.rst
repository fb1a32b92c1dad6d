=============
Ratnagiri-CSR
=============

Ratnagiri-CSR is the chirp sounding receiver core of an HF
frequency-management receiver, a flat sky130hd block that turns the front
end's ADC samples into delay spectra for the host. It is built with three
channels (``NUM_CHANNELS`` = 3, within the accepted 3 to 4) and nine SRAMs.
Its documents are:

* `Ratnagiri-CSR specification <specification.rst>`_, the design with its
  arithmetic, pipeline, memories, clocking, floorplan and derived margins;
* `Ratnagiri-CSR interface <interface.rst>`_, the ports, registers, result
  stream and resets, as verified at the block's boundary;
* `Ratnagiri-CSR integration notes <integration.rst>`_, for the chip top;
* `Ratnagiri-CSR design review findings <design_review.rst>`_, the faults
  found in the plan, their fixes and the tests that cover them.

"""Bit-exact reference model of the Ratnagiri-CSR datapath."""

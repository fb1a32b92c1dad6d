# Speed grade 90 (specification, section Speed grade 90): the sample clocks 1.2 times the
# block's, with 3% of each period as setup uncertainty. Read ahead of each mode's file,
# which takes these in place of the block's periods; everything else is the block's.
set ::csr_clk_a_period 11.111
set ::csr_clk_a_setup 0.334
set ::csr_clk_b_period 13.020
set ::csr_clk_b_setup 0.391

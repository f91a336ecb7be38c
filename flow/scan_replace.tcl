# scan flops
# on this kit scan_replace crashes once the power grid exists, so it runs at the end of the floorplan
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

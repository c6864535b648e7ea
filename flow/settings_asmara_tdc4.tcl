# spare cells
# The derivative's registers lie along the same bands and rows as the block's, so the cover at
# 140 um takes nearly as many clusters (57 at the first placement), but its synthesized area is
# half the block's. The block's cluster of 169 um2 then came to 4.1% of it, over the 3% bound.
# A cluster here is the block's without its third register, its xor2, its or2 and one buf_2,
# 118 um2; a change that needs more takes cells from a neighbouring cluster. With an or2 in place
# of the second nand2, a cluster in the rows of a set gap was legalized 43 um from its site and
# five registers were left 155 um from a cluster.
set spare_cluster {
  sky130_fd_sc_hd__sdfrtp_1 2
  sky130_fd_sc_hd__inv_1 2
  sky130_fd_sc_hd__nand2_1 2
  sky130_fd_sc_hd__nor2_1 1
  sky130_fd_sc_hd__and2_1 1
  sky130_fd_sc_hd__a21oi_1 1
  sky130_fd_sc_hd__o21ai_1 1
  sky130_fd_sc_hd__mux2_1 1
  sky130_fd_sc_hd__buf_2 1
}

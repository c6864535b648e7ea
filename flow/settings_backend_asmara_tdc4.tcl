# The derivative's trees keep every drive strength and its west band the lead of release 1.5.
# With the block's drive 4 trees and 0.13 ns lead its hold buffers came to 1.32% of the cell
# area, over release 1.5's 1.23%, and its skew to 0.479 ns at global route, against 1.19% and
# 0.381 ns here, with its branches within 0.055 ns of their estimates.
set tree_drives {1 2 4 8 16}
set west_lead 0.1

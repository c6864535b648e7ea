s/assign full\[b\] = stored == 4.(ROWS);/assign full[b] = stored == 4'(ROWS - 1);/

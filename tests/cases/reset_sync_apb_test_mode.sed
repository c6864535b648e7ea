# presetn passes straight through its synchronizer, so its release is asynchronous
/u_apb_reset (/,/);/s/\.test_mode   (test_mode)/.test_mode   (1'b1)/

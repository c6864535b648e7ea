s/assign maint_go    = maint_wants \&\& !a_valid;/assign maint_go    = maint_wants \&\& 1'b1;/

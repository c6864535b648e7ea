# a table access starts whether or not the table gap is open
s/assign table_start   = handle \&\& table_exists \&\& table_gap;/assign table_start   = handle \&\& table_exists;/

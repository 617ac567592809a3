# A clock pin's rate without its duty
s/^\(set "::so::activity(u_core\.u_loop_filter\.accept\\\$_DFFE_PN0P_\.CLK)" {2\.40009e+08\) 0\.500028}$/\1}/

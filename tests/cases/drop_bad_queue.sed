# The first VC queue node on VDD sags to 0.695 V, 0.71% of the supply.
0,/^\(u_vc_queue[^,]*u_macro[^,]*,VDD,[^,]*,[^,]*,[^,]*\),[0-9.]*$/s//\1,0.695000/

slice,clock_pin_ss,ingress_setup_ss,ingress_hold_ff,egress_setup_ss,egress_hold_ff,update_in_setup_ss,update_in_hold_ff,update_out_setup_ss,update_out_hold_ff,scan_in_setup_ss,scan_in_hold_ff,scan_out_setup_ss,scan_out_hold_ff
u_slice0,392.0,+149.1,+31.5,+334.9,+38.4,+239.3,+131.8,+163.4,+108.8,+77.1,+101.3,+259.6,+109.2
u_slice1,376.5,-19.4,+144.4,+158.3,+43.1,+192.6,+172.8,+60.9,+175.7,-37.6,+173.5,+129.0,+201.8
u_slice2,421.2,+175.6,+24.5,+234.7,+85.7,+385.9,+75.5,+362.1,+52.7,+180.0,+40.5,+307.3,+75.7
u_slice3,399.2,-23.0,+148.4,+132.8,+83.5,+282.5,+105.4,+181.8,+119.4,+16.9,+140.3,+184.4,+151.0
u_slice4,385.5,+22.2,+132.5,+186.8,+123.7,+274.7,+107.7,+94.0,+116.3,+88.6,+134.2,+240.4,+131.8
u_slice5,362.7,+122.8,+40.2,+137.9,+64.6,+261.6,+122.4,+274.8,+112.1,+170.9,+63.5,+365.9,+54.5
u_slice6,381.6,+140.2,+27.2,+23.3,+76.4,+214.9,+176.6,+141.1,+195.5,+110.5,+98.2,+270.2,+113.2
u_slice7,394.1,+128.4,+24.5,-55.0,+102.4,+84.5,+204.2,+0.2,+297.4,+45.4,+115.3,+180.2,+185.6

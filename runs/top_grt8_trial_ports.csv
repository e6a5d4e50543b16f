slice,clock_pin_ss,ingress_setup_ss,ingress_hold_ff,egress_setup_ss,egress_hold_ff,update_in_setup_ss,update_in_hold_ff,update_out_setup_ss,update_out_hold_ff,scan_in_setup_ss,scan_in_hold_ff,scan_out_setup_ss,scan_out_hold_ff
u_slice0,392.0,+146.9,+32.6,+337.1,+37.3,+239.2,+131.8,+206.4,+108.7,+74.9,+102.3,+261.8,+108.0
u_slice1,447.2,+25.6,+117.9,+89.8,+65.1,+255.5,+146.3,+67.1,+202.8,-0.7,+156.7,+61.4,+223.5
u_slice2,421.2,+173.4,+25.6,+236.9,+84.6,+385.9,+75.5,+362.2,+52.7,+177.8,+41.6,+309.4,+74.8
u_slice3,459.4,+28.7,+115.8,+74.8,+112.6,+336.3,+73.3,+121.5,+149.5,+68.3,+107.8,+126.4,+179.9
u_slice4,440.5,+68.6,+109.3,+134.0,+144.1,+323.3,+84.4,+90.6,+137.7,+135.1,+110.9,+187.5,+152.2
u_slice5,362.7,+120.6,+41.4,+139.9,+63.4,+261.6,+122.4,+274.5,+112.0,+168.7,+64.6,+368.1,+53.3
u_slice6,381.5,+138.0,+28.3,+11.0,+75.3,+214.9,+176.7,+156.4,+209.5,+108.3,+99.4,+272.4,+112.1
u_slice7,394.0,+126.2,+24.6,+11.6,+101.2,+84.5,+204.2,+7.8,+298.5,+43.3,+116.5,+182.4,+184.5

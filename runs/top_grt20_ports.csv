slice,clock_pin_ss,ingress_setup_ss,ingress_hold_ff,egress_setup_ss,egress_hold_ff,update_in_setup_ss,update_in_hold_ff,update_out_setup_ss,update_out_hold_ff,scan_in_setup_ss,scan_in_hold_ff,scan_out_setup_ss,scan_out_hold_ff
u_slice0,396.2,+136.2,+42.4,+377.5,+15.3,+225.3,+96.2,+200.7,+76.5,+70.3,+85.4,+309.6,+68.4
u_slice1,492.0,+7.8,+88.2,+134.2,+61.0,+206.3,+89.4,+53.3,+164.8,+4.8,+126.9,+121.4,+191.1
u_slice2,430.3,+166.0,+25.8,+288.1,+51.8,+316.6,+76.0,+346.8,+43.6,+157.8,+43.2,+351.8,+48.1
u_slice3,494.4,+13.4,+72.8,+125.8,+85.4,+304.7,+59.1,+178.3,+120.4,+54.2,+109.4,+175.4,+148.6
u_slice4,468.4,+24.4,+101.7,+168.9,+102.1,+253.6,+100.1,+82.3,+119.9,+66.5,+88.6,+202.4,+130.5
u_slice5,408.9,+148.8,+28.0,+179.0,+57.2,+246.9,+139.5,+279.0,+69.1,+168.2,+49.0,+373.6,+46.7
u_slice6,358.7,+103.9,+47.5,+178.2,+38.2,+136.6,+183.3,+197.9,+98.5,+66.0,+96.0,+348.2,+58.9
u_slice7,411.7,+151.4,+26.3,+91.0,+68.9,+28.0,+181.8,+75.6,+180.9,+37.1,+97.4,+236.7,+122.3

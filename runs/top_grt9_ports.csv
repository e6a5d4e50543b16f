slice,clock_pin_ss,ingress_setup_ss,ingress_hold_ff,egress_setup_ss,egress_hold_ff,update_in_setup_ss,update_in_hold_ff,update_out_setup_ss,update_out_hold_ff,scan_in_setup_ss,scan_in_hold_ff,scan_out_setup_ss,scan_out_hold_ff
u_slice0,376.1,+190.5,+29.8,+325.1,+42.1,+240.7,+135.3,+236.8,+105.6,+92.9,+91.0,+250.4,+119.1
u_slice1,450.9,+69.3,+96.7,+58.1,+78.0,+277.4,+140.0,+78.6,+206.5,+16.6,+136.9,+50.3,+237.0
u_slice2,391.0,+204.4,+22.1,+240.0,+82.0,+363.4,+85.6,+391.3,+39.9,+183.0,+40.1,+312.5,+77.1
u_slice3,466.3,+86.7,+92.4,+39.9,+128.0,+365.7,+88.3,+132.7,+151.9,+106.7,+85.2,+92.2,+201.8
u_slice4,441.7,+126.2,+89.7,+103.4,+155.5,+329.8,+95.7,+101.8,+153.0,+168.6,+92.5,+142.4,+170.9
u_slice5,362.6,+178.8,+26.5,+112.7,+75.4,+255.6,+125.7,+273.5,+133.0,+201.0,+51.1,+340.9,+70.2
u_slice6,382.0,+196.7,+28.3,+3.1,+87.7,+216.5,+182.7,+131.6,+206.1,+141.1,+83.8,+244.7,+129.5
u_slice7,394.3,+150.4,+29.3,-16.7,+113.6,+80.8,+202.5,+23.3,+297.1,+75.9,+100.9,+154.8,+201.8

# spare-cell assignment of the PEAK change, written by flow/peak_assign.py from build/compact/flow/final/alyssum_sync.def
function,spare,kind,group,x_um,y_um,inputs,output,length_um
decode n1,spare_clk_smp_g60_nor2_2_4,sky130_fd_sc_hd__nor2_2,60,1495.9,886.7,A=_0612_ B=_0611_,peak_decode_n1_1,30
decode n2,spare_clk_smp_g60_nor2_2_5,sky130_fd_sc_hd__nor2_2,60,1488.1,884.0,A=_0610_ B=_0608_,peak_decode_n2_2,30
decode n3,spare_clk_ahb_g67_nor2_2_4,sky130_fd_sc_hd__nor2_2,67,1588.8,908.5,A=_0607_ B=_0606_,peak_decode_n3_3,30
decode n4,spare_clk_ahb_g67_nor2_2_5,sky130_fd_sc_hd__nor2_2,67,1604.0,894.9,A=_0605_ B=net6153,peak_decode_n4_4,30
decode m1,spare_clk_smp_g60_nand2_2_2,sky130_fd_sc_hd__nand2_2,60,1489.9,889.4,A=peak_decode_n1_1 B=peak_decode_n2_2,peak_decode_m1_5,30
decode m2,spare_clk_smp_g60_nand2_2_3,sky130_fd_sc_hd__nand2_2,60,1487.6,889.4,A=peak_decode_n3_3 B=peak_decode_n4_4,peak_decode_m2_6,30
decode k,spare_clk_smp_g39_nor2_2_5,sky130_fd_sc_hd__nor2_2,39,1466.5,919.4,A=peak_decode_m1_5 B=peak_decode_m2_6,peak_decode_k_7,30
decode read_peak_n,spare_clk_ahb_g67_nand2_2_3,sky130_fd_sc_hd__nand2_2,67,1587.5,900.3,A=_0609_ B=peak_decode_k_7,peak_decode_read_peak_n_8,30
decode read_peak,spare_clk_smp_g60_inv_2_1,sky130_fd_sc_hd__inv_2,60,1494.5,886.7,A=peak_decode_read_peak_n_8,peak_decode_read_peak_9,30
repeater of peak23,spare_clk_smp_g35_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,35,1477.1,288.3,B1=u_corr_peak.mean_held\[8\],peak_peak23_10,194
repeater of peak23,spare_clk_smp_g36_inv_2_0,sky130_fd_sc_hd__inv_2,36,1454.5,459.7,A=peak_peak23_10,peak_peak23_11,0
repeater of peak28,spare_clk_smp_g41_nor2_2_5,sky130_fd_sc_hd__nor2_2,41,1610.5,291.0,A=u_corr_peak.mean_held\[13\],peak_peak28_12,198
repeater of peak28,spare_clk_smp_g42_mux2_2_8,sky130_fd_sc_hd__mux2_2,42,1642.7,457.0,A0=peak_peak28_12,peak_peak28_13,0
repeater of peak28,spare_clk_smp_g46_inv_2_0,sky130_fd_sc_hd__inv_2,46,1802.3,454.2,A=peak_peak28_13,peak_peak28_14,473
repeater of peak30,spare_clk_smp_g34_inv_2_1,sky130_fd_sc_hd__inv_2,34,1474.8,114.2,A=u_corr_peak.mean_held\[15\],peak_peak30_15,0
repeater of peak30,spare_clk_smp_g37_mux2_2_8,sky130_fd_sc_hd__mux2_2,37,1475.2,625.6,A0=peak_peak30_15,peak_peak30_16,632
repeater of peak31,spare_clk_smp_g34_mux2_2_8,sky130_fd_sc_hd__mux2_2,34,1474.8,119.7,A0=u_corr_peak.mean_held\[16\],peak_peak31_17,0
repeater of peak31,spare_clk_smp_g37_inv_2_1,sky130_fd_sc_hd__inv_2,37,1457.7,628.3,A=peak_peak31_17,peak_peak31_18,653
repeater of peak29,spare_clk_smp_g41_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,41,1608.2,293.8,A1=u_corr_peak.mean_held\[14\] B1=u_corr_peak.mean_held\[14\],peak_peak29_19,194
repeater of peak29,spare_clk_smp_g42_nand2_2_2,sky130_fd_sc_hd__nand2_2,42,1636.7,459.7,A=peak_peak29_19 B=peak_peak29_19,peak_peak29_20,0
repeater of peak22,spare_clk_smp_g41_nand2_2_3,sky130_fd_sc_hd__nand2_2,41,1608.2,291.0,A=u_corr_peak.mean_held\[7\] B=u_corr_peak.mean_held\[7\],peak_peak22_21,0
repeater of peak22,spare_clk_smp_g43_inv_2_1,sky130_fd_sc_hd__inv_2,43,1633.5,622.9,A=peak_peak22_21,peak_peak22_22,474
repeater of peak17,spare_clk_smp_g40_nand2_2_3,sky130_fd_sc_hd__nand2_2,40,1610.5,117.0,A=u_corr_peak.mean_held\[2\] B=u_corr_peak.mean_held\[2\],peak_peak17_23,0
repeater of peak17,spare_clk_smp_g43_nand2_2_3,sky130_fd_sc_hd__nand2_2,43,1634.8,622.9,A=peak_peak17_23 B=peak_peak17_23,peak_peak17_24,437
repeater of peak24,spare_clk_smp_g35_nor2_2_4,sky130_fd_sc_hd__nor2_2,35,1472.5,285.6,A=u_corr_peak.mean_held\[9\],peak_peak24_25,194
repeater of peak24,spare_clk_smp_g36_nand2_2_2,sky130_fd_sc_hd__nand2_2,36,1452.2,459.7,A=peak_peak24_25 B=peak_peak24_25,peak_peak24_26,0
repeater of peak24,spare_clk_smp_g31_mux2_2_8,sky130_fd_sc_hd__mux2_2,31,1300.4,628.3,A0=peak_peak24_26,peak_peak24_27,652
repeater of peak20,spare_clk_smp_g41_mux2_2_8,sky130_fd_sc_hd__mux2_2,41,1608.2,288.3,A0=u_corr_peak.mean_held\[5\],peak_peak20_28,0
repeater of peak21,spare_clk_smp_g41_nand2_2_2,sky130_fd_sc_hd__nand2_2,41,1607.2,285.6,A=u_corr_peak.mean_held\[6\] B=u_corr_peak.mean_held\[6\],peak_peak21_29,0
repeater of peak21,spare_clk_smp_g46_inv_2_1,sky130_fd_sc_hd__inv_2,46,1806.4,454.2,A=peak_peak21_29,peak_peak21_30,721
repeater of peak19,spare_clk_smp_g41_inv_2_1,sky130_fd_sc_hd__inv_2,41,1603.6,285.6,A=u_corr_peak.mean_held\[4\],peak_peak19_31,0
repeater of peak18,spare_clk_smp_g41_inv_2_0,sky130_fd_sc_hd__inv_2,41,1603.6,288.3,A=u_corr_peak.mean_held\[3\],peak_peak18_32,0
repeater of peak25,spare_clk_smp_g35_nor2_2_5,sky130_fd_sc_hd__nor2_2,35,1470.2,285.6,A=u_corr_peak.mean_held\[10\],peak_peak25_33,312
repeater of peak25,spare_clk_smp_g55_inv_2_0,sky130_fd_sc_hd__inv_2,55,1370.3,497.8,A=peak_peak25_33,peak_peak25_34,0
repeater of peak16,spare_clk_smp_g40_nand2_2_2,sky130_fd_sc_hd__nand2_2,40,1605.4,117.0,A=u_corr_peak.mean_held\[1\] B=u_corr_peak.mean_held\[1\],peak_peak16_35,0
repeater of peak16,spare_clk_smp_g43_mux2_2_8,sky130_fd_sc_hd__mux2_2,43,1634.8,633.8,A0=peak_peak16_35,peak_peak16_36,293
repeater of peak26,spare_clk_smp_g41_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,41,1607.2,299.2,B1=u_corr_peak.mean_held\[11\],peak_peak26_37,184
repeater of peak26,spare_clk_smp_g42_inv_2_0,sky130_fd_sc_hd__inv_2,42,1636.7,454.2,A=peak_peak26_37,peak_peak26_38,0
repeater of peak27,spare_clk_smp_g41_nor2_2_4,sky130_fd_sc_hd__nor2_2,41,1609.5,285.6,A=u_corr_peak.mean_held\[12\],peak_peak27_39,190
repeater of peak27,spare_clk_smp_g42_inv_2_1,sky130_fd_sc_hd__inv_2,42,1636.2,448.8,A=peak_peak27_39,peak_peak27_40,0
repeater of max0,spare_clk_smp_g34_inv_2_0,sky130_fd_sc_hd__inv_2,34,1470.2,119.7,A=u_corr_peak.best\[1\],peak_max0_43,0
hold of PEAK[0],spare_clk_smp_g37_nor2_2_4,sky130_fd_sc_hd__nor2_2,37,1467.4,631.0,A=@enable B=peak_maximum_0,peak_capture_hold_42,10
load of PEAK[0],spare_clk_smp_g37_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,37,1467.4,628.3,A1=@enable A2=peak_max0_43 B1=peak_capture_hold_42,peak_capture_d_41,10
PEAK[0] (u_corr_peak.peak_maximum[0]),spare_clk_smp_g37_ff_0,sky130_fd_sc_hd__dfxtp_1,37,1473.4,622.9,D=peak_capture_d_41,peak_maximum_0,11
repeater of max1,spare_clk_smp_g36_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,36,1469.7,418.9,B1=u_corr_peak.best\[2\],peak_max1_46,221
repeater of max1,spare_clk_smp_g30_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,30,1300.0,470.6,B1=peak_max1_46,peak_max1_47,0
repeater of max1,spare_clk_smp_g30_nand2_2_2,sky130_fd_sc_hd__nand2_2,30,1296.3,473.3,A=peak_max1_47 B=peak_max1_47,peak_max1_48,490
hold of PEAK[1],spare_clk_smp_g43_nor2_2_4,sky130_fd_sc_hd__nor2_2,43,1636.2,628.3,A=@enable B=peak_maximum_1,peak_capture_hold_45,10
load of PEAK[1],spare_clk_smp_g43_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,43,1634.4,625.6,A1=@enable A2=peak_max1_48 B1=peak_capture_hold_45,peak_capture_d_44,10
PEAK[1] (u_corr_peak.peak_maximum[1]),spare_clk_smp_g43_ff_1,sky130_fd_sc_hd__dfxtp_1,43,1645.4,625.6,D=peak_capture_d_44,peak_maximum_1,11
repeater of max2,spare_clk_smp_g35_nand2_2_2,sky130_fd_sc_hd__nand2_2,35,1474.8,285.6,A=u_corr_peak.best\[3\] B=u_corr_peak.best\[3\],peak_max2_51,0
hold of PEAK[2],spare_clk_smp_g37_nand2_2_2,sky130_fd_sc_hd__nand2_2,37,1469.7,631.0,A=@enable_n B=peak_maximum_2,peak_capture_hold_50,10
load of PEAK[2],spare_clk_smp_g37_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,37,1472.0,625.6,A1=@enable_n A2=peak_max2_51 B1=peak_capture_hold_50,peak_capture_d_49,10
PEAK[2] (u_corr_peak.peak_maximum[2]),spare_clk_smp_g37_ff_1,sky130_fd_sc_hd__dfxtp_1,37,1472.0,631.0,D=peak_capture_d_49,peak_maximum_2,5
repeater of max3,spare_clk_smp_g35_nand2_2_3,sky130_fd_sc_hd__nand2_2,35,1471.1,288.3,A=u_corr_peak.best\[4\] B=u_corr_peak.best\[4\],peak_max3_54,0
hold of PEAK[3],spare_clk_smp_g43_nand2_2_2,sky130_fd_sc_hd__nand2_2,43,1633.9,628.3,A=@enable_n B=peak_maximum_3,peak_capture_hold_53,10
load of PEAK[3],spare_clk_smp_g43_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,43,1639.4,622.9,A1=@enable_n A2=peak_max3_54 B1=peak_capture_hold_53,peak_capture_d_52,10
PEAK[3] (u_corr_peak.peak_maximum[3]),spare_clk_smp_g43_ff_0,sky130_fd_sc_hd__dfxtp_1,43,1645.4,636.5,D=peak_capture_d_52,peak_maximum_3,20
repeater of max4,spare_clk_smp_g36_inv_2_1,sky130_fd_sc_hd__inv_2,36,1470.6,432.5,A=u_corr_peak.best\[5\],peak_max4_57,0
hold of PEAK[4],spare_clk_smp_g47_nor2_2_4,sky130_fd_sc_hd__nor2_2,47,1807.3,628.3,A=@enable B=peak_maximum_4,peak_capture_hold_56,10
load of PEAK[4],spare_clk_smp_g47_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,47,1805.0,631.0,A1=@enable A2=peak_max4_57 B1=peak_capture_hold_56,peak_capture_d_55,10
PEAK[4] (u_corr_peak.peak_maximum[4]),spare_clk_smp_g47_ff_0,sky130_fd_sc_hd__dfxtp_1,47,1812.9,614.7,D=peak_capture_d_55,peak_maximum_4,24
repeater of max5,spare_clk_smp_g36_mux2_2_8,sky130_fd_sc_hd__mux2_2,36,1476.6,435.2,A0=u_corr_peak.best\[6\],peak_max5_60,0
repeater of max5,spare_clk_smp_g55_nand2_2_3,sky130_fd_sc_hd__nand2_2,55,1374.0,495.0,A=peak_max5_60 B=peak_max5_60,peak_max5_61,572
hold of PEAK[5],spare_clk_smp_g44_nor2_2_4,sky130_fd_sc_hd__nor2_2,44,1637.1,797.0,A=@enable B=peak_maximum_5,peak_capture_hold_59,10
load of PEAK[5],spare_clk_smp_g44_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,44,1641.7,799.7,A1=@enable A2=peak_max5_61 B1=peak_capture_hold_59,peak_capture_d_58,10
PEAK[5] (u_corr_peak.peak_maximum[5]),spare_clk_smp_g44_ff_1,sky130_fd_sc_hd__dfxtp_1,44,1635.3,794.2,D=peak_capture_d_58,peak_maximum_5,12
repeater of max6,spare_clk_smp_g36_nand2_2_3,sky130_fd_sc_hd__nand2_2,36,1481.2,440.6,A=u_corr_peak.best\[7\] B=u_corr_peak.best\[7\],peak_max6_64,0
hold of PEAK[6],spare_clk_smp_g55_nor2_2_4,sky130_fd_sc_hd__nor2_2,55,1369.4,495.0,A=@enable B=peak_maximum_6,peak_capture_hold_63,10
load of PEAK[6],spare_clk_smp_g55_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,55,1372.6,492.3,A1=@enable A2=peak_max6_64 B1=peak_capture_hold_63,peak_capture_d_62,10
PEAK[6] (u_corr_peak.peak_maximum[6]),spare_clk_smp_g55_ff_1,sky130_fd_sc_hd__dfxtp_1,55,1372.6,500.5,D=peak_capture_d_62,peak_maximum_6,8
repeater of max7,spare_clk_smp_g40_inv_2_0,sky130_fd_sc_hd__inv_2,40,1609.1,117.0,A=u_corr_peak.best\[8\],peak_max7_67,0
repeater of max7,spare_clk_smp_g46_mux2_2_8,sky130_fd_sc_hd__mux2_2,46,1812.9,457.0,A0=peak_max7_67,peak_max7_68,685
hold of PEAK[7],spare_clk_smp_g38_nor2_2_4,sky130_fd_sc_hd__nor2_2,38,1463.3,797.0,A=@enable B=peak_maximum_7,peak_capture_hold_66,10
load of PEAK[7],spare_clk_smp_g38_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,38,1467.4,797.0,A1=@enable A2=peak_max7_68 B1=peak_capture_hold_66,peak_capture_d_65,10
PEAK[7] (u_corr_peak.peak_maximum[7]),spare_clk_smp_g38_ff_0,sky130_fd_sc_hd__dfxtp_1,38,1481.2,794.2,D=peak_capture_d_65,peak_maximum_7,17
repeater of max8,spare_clk_smp_g40_inv_2_1,sky130_fd_sc_hd__inv_2,40,1608.6,108.8,A=u_corr_peak.best\[9\],peak_max8_71,0
hold of PEAK[8],spare_clk_smp_g55_nand2_2_2,sky130_fd_sc_hd__nand2_2,55,1370.3,500.5,A=@enable_n B=peak_maximum_8,peak_capture_hold_70,10
load of PEAK[8],spare_clk_smp_g55_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,55,1369.4,492.3,A1=@enable_n A2=peak_max8_71 B1=peak_capture_hold_70,peak_capture_d_69,10
PEAK[8] (u_corr_peak.peak_maximum[8]),spare_clk_smp_g55_ff_0,sky130_fd_sc_hd__dfxtp_1,55,1376.3,495.0,D=peak_capture_d_69,peak_maximum_8,10
repeater of max9,spare_clk_smp_g40_mux2_2_8,sky130_fd_sc_hd__mux2_2,40,1608.2,119.7,A0=u_corr_peak.best\[10\],peak_max9_74,0
repeater of max9,spare_clk_smp_g43_nor2_2_5,sky130_fd_sc_hd__nor2_2,43,1637.1,622.9,A=peak_max9_74,peak_max9_75,179
hold of PEAK[9],spare_clk_smp_g44_nand2_2_2,sky130_fd_sc_hd__nand2_2,44,1634.8,797.0,A=@enable_n B=peak_maximum_9,peak_capture_hold_73,10
load of PEAK[9],spare_clk_smp_g44_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,44,1642.2,797.0,A1=@enable_n A2=peak_max9_75 B1=peak_capture_hold_73,peak_capture_d_72,10
PEAK[9] (u_corr_peak.peak_maximum[9]),spare_clk_smp_g44_ff_0,sky130_fd_sc_hd__dfxtp_1,44,1645.4,794.2,D=peak_capture_d_72,peak_maximum_9,6
repeater of max10,spare_clk_smp_g36_nor2_2_4,sky130_fd_sc_hd__nor2_2,36,1466.9,429.8,A=u_corr_peak.best\[11\],peak_max10_78,212
repeater of max10,spare_clk_smp_g30_inv_2_0,sky130_fd_sc_hd__inv_2,30,1298.6,473.3,A=peak_max10_78,peak_max10_79,0
repeater of max10,spare_clk_smp_g30_inv_2_1,sky130_fd_sc_hd__inv_2,30,1294.9,473.3,A=peak_max10_79,peak_max10_80,163
hold of PEAK[10],spare_clk_smp_g31_nor2_2_4,sky130_fd_sc_hd__nor2_2,31,1297.7,628.3,A=@enable B=peak_maximum_10,peak_capture_hold_77,10
load of PEAK[10],spare_clk_smp_g31_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,31,1289.4,631.0,A1=@enable A2=peak_max10_80 B1=peak_capture_hold_77,peak_capture_d_76,10
PEAK[10] (u_corr_peak.peak_maximum[10]),spare_clk_smp_g31_ff_1,sky130_fd_sc_hd__dfxtp_1,31,1306.4,625.6,D=peak_capture_d_76,peak_maximum_10,22
repeater of max11,spare_clk_smp_g34_nand2_2_2,sky130_fd_sc_hd__nand2_2,34,1467.9,117.0,A=u_corr_peak.best\[12\] B=u_corr_peak.best\[12\],peak_max11_83,0
hold of PEAK[11],spare_clk_smp_g31_nand2_2_2,sky130_fd_sc_hd__nand2_2,31,1282.5,625.6,A=@enable_n B=peak_maximum_11,peak_capture_hold_82,10
load of PEAK[11],spare_clk_smp_g31_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,31,1306.4,620.2,A1=@enable_n A2=peak_max11_83 B1=peak_capture_hold_82,peak_capture_d_81,10
PEAK[11] (u_corr_peak.peak_maximum[11]),spare_clk_smp_g31_ff_0,sky130_fd_sc_hd__dfxtp_1,31,1300.4,622.9,D=peak_capture_d_81,peak_maximum_11,9
repeater of max12,spare_clk_smp_g34_nand2_2_3,sky130_fd_sc_hd__nand2_2,34,1469.7,114.2,A=u_corr_peak.best\[13\] B=u_corr_peak.best\[13\],peak_max12_86,0
repeater of max12,spare_clk_smp_g55_mux2_2_8,sky130_fd_sc_hd__mux2_2,55,1373.6,497.8,A0=peak_max12_86,peak_max12_87,585
hold of PEAK[12],spare_clk_smp_g56_nor2_2_4,sky130_fd_sc_hd__nor2_2,56,1791.2,661.0,A=@enable B=peak_maximum_12,peak_capture_hold_85,10
load of PEAK[12],spare_clk_smp_g56_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,56,1789.9,666.4,A1=@enable A2=peak_max12_87 B1=peak_capture_hold_85,peak_capture_d_84,10
PEAK[12] (u_corr_peak.peak_maximum[12]),spare_clk_smp_g56_ff_0,sky130_fd_sc_hd__dfxtp_1,56,1784.8,663.7,D=peak_capture_d_84,peak_maximum_12,8
repeater of max13,spare_clk_smp_g35_inv_2_0,sky130_fd_sc_hd__inv_2,35,1475.7,288.3,A=u_corr_peak.best\[14\],peak_max13_90,0
hold of PEAK[13],spare_clk_smp_g38_nand2_2_2,sky130_fd_sc_hd__nand2_2,38,1463.3,802.4,A=@enable_n B=peak_maximum_13,peak_capture_hold_89,10
load of PEAK[13],spare_clk_smp_g38_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,38,1467.4,788.8,A1=@enable_n A2=peak_max13_90 B1=peak_capture_hold_89,peak_capture_d_88,10
PEAK[13] (u_corr_peak.peak_maximum[13]),spare_clk_smp_g38_ff_1,sky130_fd_sc_hd__dfxtp_1,38,1474.3,802.4,D=peak_capture_d_88,peak_maximum_13,20
repeater of max14,spare_clk_smp_g35_inv_2_1,sky130_fd_sc_hd__inv_2,35,1472.0,282.9,A=u_corr_peak.best\[15\],peak_max14_93,0
hold of PEAK[14],spare_clk_smp_g47_nand2_2_2,sky130_fd_sc_hd__nand2_2,47,1803.7,628.3,A=@enable_n B=peak_maximum_14,peak_capture_hold_92,10
load of PEAK[14],spare_clk_smp_g47_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,47,1815.2,620.2,A1=@enable_n A2=peak_max14_93 B1=peak_capture_hold_92,peak_capture_d_91,10
PEAK[14] (u_corr_peak.peak_maximum[14]),spare_clk_smp_g47_ff_1,sky130_fd_sc_hd__dfxtp_1,47,1817.9,631.0,D=peak_capture_d_91,peak_maximum_14,14
repeater of max15,spare_clk_smp_g35_mux2_2_8,sky130_fd_sc_hd__mux2_2,35,1473.4,282.9,A0=u_corr_peak.best\[16\],peak_max15_96,0
repeater of max15,spare_clk_smp_g55_inv_2_1,sky130_fd_sc_hd__inv_2,55,1371.7,497.8,A=peak_max15_96,peak_max15_97,585
hold of PEAK[15],spare_clk_smp_g56_nand2_2_2,sky130_fd_sc_hd__nand2_2,56,1799.5,663.7,A=@enable_n B=peak_maximum_15,peak_capture_hold_95,10
load of PEAK[15],spare_clk_smp_g56_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,56,1793.5,661.0,A1=@enable_n A2=peak_max15_97 B1=peak_capture_hold_95,peak_capture_d_94,10
PEAK[15] (u_corr_peak.peak_maximum[15]),spare_clk_smp_g56_ff_1,sky130_fd_sc_hd__dfxtp_1,56,1801.8,663.7,D=peak_capture_d_94,peak_maximum_15,11
repeater of peak4,spare_clk_smp_g56_inv_2_1,sky130_fd_sc_hd__inv_2,56,1795.8,658.2,A=peak_maximum_4,peak_peak4_98,751
repeater of peak14,spare_clk_smp_g47_inv_2_1,sky130_fd_sc_hd__inv_2,47,1809.6,628.3,A=peak_maximum_14,peak_peak14_99,617
repeater of peak3,spare_clk_smp_g43_inv_2_0,sky130_fd_sc_hd__inv_2,43,1632.5,628.3,A=peak_maximum_3,peak_peak3_100,609
repeater of peak12,spare_clk_smp_g56_nand2_2_3,sky130_fd_sc_hd__nand2_2,56,1791.2,658.2,A=peak_maximum_12 B=peak_maximum_12,peak_peak12_101,619
repeater of peak8,spare_clk_smp_g37_inv_2_0,sky130_fd_sc_hd__inv_2,37,1455.0,628.3,A=peak_maximum_8,peak_peak8_102,380
repeater of peak6,spare_clk_smp_g30_nand2_2_3,sky130_fd_sc_hd__nand2_2,30,1295.8,462.4,A=peak_maximum_6 B=peak_maximum_6,peak_peak6_103,629
repeater of peak0,spare_clk_smp_g37_nor2_2_5,sky130_fd_sc_hd__nor2_2,37,1472.0,620.2,A=peak_maximum_0,peak_peak0_104,23
repeater of peak0,spare_clk_smp_g37_nand2_2_3,sky130_fd_sc_hd__nand2_2,37,1462.8,633.8,A=peak_peak0_104 B=peak_peak0_104,peak_peak0_105,441
repeater of peak15,spare_clk_smp_g56_mux2_2_8,sky130_fd_sc_hd__mux2_2,56,1801.8,666.4,A0=peak_maximum_15,peak_peak15_106,452
repeater of peak1,spare_clk_smp_g47_mux2_2_8,sky130_fd_sc_hd__mux2_2,47,1813.3,628.3,A0=peak_maximum_1,peak_peak1_107,580
repeater of peak5,spare_clk_smp_g44_inv_2_0,sky130_fd_sc_hd__inv_2,44,1636.2,799.7,A=peak_maximum_5,peak_peak5_108,270
repeater of peak11,spare_clk_smp_g31_inv_2_1,sky130_fd_sc_hd__inv_2,31,1296.3,628.3,A=peak_maximum_11,peak_peak11_109,180
repeater of peak9,spare_clk_smp_g44_nor2_2_5,sky130_fd_sc_hd__nor2_2,44,1639.9,797.0,A=peak_maximum_9,peak_peak9_110,167
repeater of peak13,spare_clk_smp_g38_nor2_2_5,sky130_fd_sc_hd__nor2_2,38,1469.2,791.5,A=peak_maximum_13,peak_peak13_111,139
complement of net7529,spare_clk_smp_g33_inv_2_0,sky130_fd_sc_hd__inv_2,33,1282.0,919.4,A=net7529,peak_complement_113,100
merge of PEAK bit 0,spare_clk_smp_g33_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,33,1301.8,913.9,A1=@read_peak A2=peak_peak0_105 B1=peak_complement_113,peak_merge_112,112
complement of u_ahb_regs.u_register_side._0209_,spare_clk_smp_g60_inv_2_0,sky130_fd_sc_hd__inv_2,60,1490.4,884.0,A=u_ahb_regs.u_register_side._0209_,peak_complement_115,100
merge of PEAK bit 1,spare_clk_smp_g60_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,60,1494.5,889.4,A1=@read_peak A2=peak_peak1_107 B1=peak_complement_115,peak_merge_114,23
complement of u_ahb_regs.u_register_side._0043_,spare_clk_smp_g39_inv_2_1,sky130_fd_sc_hd__inv_2,39,1454.5,919.4,A=u_ahb_regs.u_register_side._0043_,peak_complement_117,100
merge of PEAK bit 2,spare_clk_smp_g39_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,39,1468.8,919.4,A1=@read_peak A2=peak_maximum_2 B1=peak_complement_117,peak_merge_116,43
merge of PEAK bit 3,spare_clk_smp_g33_mux2_2_8,sky130_fd_sc_hd__mux2_2,33,1306.9,911.2,A0=net14673 A1=peak_peak3_100 S=@read_peak,peak_merge_118,92
merge of PEAK bit 4,spare_clk_smp_g33_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,33,1303.2,916.6,A1=@read_peak_n A2=peak_peak4_98 B1=net7471,peak_merge_119,0
repeater of merge4,spare_clk_smp_g33_nor2_2_5,sky130_fd_sc_hd__nor2_2,33,1288.9,919.4,A=peak_merge_119,peak_merge4_120,136
merge of PEAK bit 5,spare_clk_smp_g39_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,39,1486.3,919.4,A1=@read_peak_n A2=peak_peak5_108 B1=u_ahb_regs.u_register_side._0257_,peak_merge_121,0
repeater of merge5,spare_clk_smp_g39_nor2_2_4,sky130_fd_sc_hd__nor2_2,39,1462.8,919.4,A=peak_merge_121,peak_merge5_122,28
merge of PEAK bit 6,spare_clk_smp_g60_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,60,1497.8,889.4,A1=@read_peak_n A2=peak_peak6_103 B1=u_ahb_regs.u_register_side._0267_,peak_merge_123,0
repeater of merge6,spare_clk_smp_g39_inv_2_0,sky130_fd_sc_hd__inv_2,39,1450.8,919.4,A=peak_merge_123,peak_merge6_124,22
merge of PEAK bit 7,spare_clk_smp_g60_mux2_2_8,sky130_fd_sc_hd__mux2_2,60,1498.2,886.7,A0=u_ahb_regs.u_register_side._0279_ A1=peak_maximum_7 S=@read_peak,peak_merge_125,27
merge of PEAK bit 8,spare_clk_smp_g39_mux2_2_8,sky130_fd_sc_hd__mux2_2,39,1527.2,935.7,A0=u_ahb_regs.u_register_side._0114_ A1=peak_peak8_102 S=@read_peak,peak_merge_126,68
merge of PEAK bit 9,spare_clk_smp_g38_mux2_2_8,sky130_fd_sc_hd__mux2_2,38,1475.2,799.7,A0=u_ahb_regs.u_register_side._0296_ A1=peak_peak9_110 S=@read_peak,peak_merge_127,120
complement of net7266,spare_clk_smp_g33_inv_2_1,sky130_fd_sc_hd__inv_2,33,1284.8,916.6,A=net7266,peak_complement_129,100
merge of PEAK bit 10,spare_clk_smp_g32_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,32,1302.7,802.4,A1=@read_peak A2=peak_maximum_10 B1=peak_complement_129,peak_merge_128,0
repeater of merge10,spare_clk_smp_g29_mux2_2_8,sky130_fd_sc_hd__mux2_2,29,1134.8,813.3,A0=peak_merge_128,peak_merge10_130,419
merge of PEAK bit 11,spare_clk_smp_g32_mux2_2_8,sky130_fd_sc_hd__mux2_2,32,1307.8,797.0,A0=net7475 A1=peak_peak11_109 S=@read_peak,peak_merge_131,204
merge of PEAK bit 12,spare_clk_smp_g32_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,32,1307.8,794.2,A1=@read_peak_n A2=peak_peak12_101 B1=net11407,peak_merge_132,0
repeater of merge12,spare_clk_smp_g32_nand2_2_3,sky130_fd_sc_hd__nand2_2,32,1305.5,794.2,A=peak_merge_132 B=peak_merge_132,peak_merge12_133,259
merge of PEAK bit 13,spare_clk_smp_g57_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,57,1351.9,769.8,A1=@read_peak_n A2=peak_peak13_111 B1=net7477,peak_merge_134,0
repeater of merge13,spare_clk_smp_g57_nand2_2_2,sky130_fd_sc_hd__nand2_2,57,1342.3,775.2,A=peak_merge_134 B=peak_merge_134,peak_merge13_135,223
merge of PEAK bit 14,spare_clk_smp_g57_mux2_2_8,sky130_fd_sc_hd__mux2_2,57,1337.2,772.5,A0=net11380 A1=peak_peak14_99 S=@read_peak,peak_merge_136,225
complement of u_ahb_regs.u_register_side._0352_,spare_clk_ahb_g67_inv_2_1,sky130_fd_sc_hd__inv_2,67,1586.1,903.0,A=u_ahb_regs.u_register_side._0352_,peak_complement_138,100
merge of PEAK bit 15,spare_clk_ahb_g67_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,67,1589.3,905.8,A1=@read_peak A2=peak_peak15_106 B1=peak_complement_138,peak_merge_137,120
merge of PEAK bit 16,spare_clk_ahb_g67_mux2_2_8,sky130_fd_sc_hd__mux2_2,67,1600.3,892.2,A0=u_ahb_regs.u_register_side._0356_ A1=peak_peak16_36 S=@read_peak,peak_merge_139,199
merge of PEAK bit 17,spare_clk_smp_g57_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,57,1341.8,767.0,A1=@read_peak A2=peak_peak17_24 B1=net7002,peak_merge_140,0
repeater of merge17,spare_clk_smp_g57_nor2_2_4,sky130_fd_sc_hd__nor2_2,57,1340.0,775.2,A=peak_merge_140,peak_merge17_141,210
complement of u_ahb_regs.u_register_side._0363_,spare_clk_smp_g38_inv_2_0,sky130_fd_sc_hd__inv_2,38,1460.0,805.1,A=u_ahb_regs.u_register_side._0363_,peak_complement_143,100
merge of PEAK bit 18,spare_clk_ahb_g67_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,67,1612.3,897.6,A1=@read_peak_n A2=peak_peak18_32 B1=peak_complement_143,peak_merge_142,221
complement of u_ahb_regs.u_register_side._0366_,spare_clk_smp_g38_inv_2_1,sky130_fd_sc_hd__inv_2,38,1461.9,797.0,A=u_ahb_regs.u_register_side._0366_,peak_complement_145,100
merge of PEAK bit 19,spare_clk_smp_g45_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,45,1609.1,960.2,A1=@read_peak_n A2=peak_peak19_31 B1=peak_complement_145,peak_merge_144,0
repeater of merge19,spare_clk_smp_g45_inv_2_1,sky130_fd_sc_hd__inv_2,45,1608.6,962.9,A=peak_merge_144,peak_merge19_146,5
repeater of merge19,spare_clk_smp_g45_inv_2_0,sky130_fd_sc_hd__inv_2,45,1610.5,965.6,A=peak_merge19_146,peak_merge19_147,269
merge of PEAK bit 20,spare_clk_smp_g45_mux2_2_8,sky130_fd_sc_hd__mux2_2,45,1608.2,973.8,A0=u_ahb_regs.u_register_side._0369_ A1=peak_peak20_28 S=@read_peak,peak_merge_148,280
merge of PEAK bit 21,spare_clk_smp_g45_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,45,1607.7,976.5,A1=@read_peak A2=peak_peak21_30 B1=u_ahb_regs.u_register_side._0372_,peak_merge_149,0
repeater of merge21,spare_clk_smp_g45_nor2_2_4,sky130_fd_sc_hd__nor2_2,45,1609.1,968.3,A=peak_merge_149,peak_merge21_150,263
merge of PEAK bit 22,spare_clk_smp_g39_nand2_2_2,sky130_fd_sc_hd__nand2_2,39,1455.9,919.4,A=@read_peak B=peak_peak22_22,peak_merge_n_152,3
complement of u_ahb_regs.u_register_side._0375_,spare_clk_ahb_g67_inv_2_0,sky130_fd_sc_hd__inv_2,67,1591.1,908.5,A=u_ahb_regs.u_register_side._0375_,peak_complement_153,100
merge output of PEAK bit 22,spare_clk_smp_g39_nand2_2_3,sky130_fd_sc_hd__nand2_2,39,1459.1,919.4,A=peak_merge_n_152 B=peak_complement_153,peak_merge_151,49
merge of PEAK bit 23,spare_clk_smp_g33_nand2_2_3,sky130_fd_sc_hd__nand2_2,33,1288.5,916.6,A=@read_peak B=peak_peak23_11,peak_merge_n_155,6
complement of u_ahb_regs.u_register_side._0378_,spare_clk_smp_g57_inv_2_0,sky130_fd_sc_hd__inv_2,57,1319.7,780.6,A=u_ahb_regs.u_register_side._0378_,peak_complement_156,100
merge output of PEAK bit 23,spare_clk_smp_g33_nand2_2_2,sky130_fd_sc_hd__nand2_2,33,1282.5,916.6,A=peak_merge_n_155 B=peak_complement_156,peak_merge_154,135
merge of PEAK bit 24,spare_clk_smp_g45_nand2_2_2,sky130_fd_sc_hd__nand2_2,45,1610.0,971.0,A=@read_peak B=peak_peak24_27,peak_merge_n_158,7
complement of u_ahb_regs.u_register_side._0380_,spare_clk_smp_g44_inv_2_1,sky130_fd_sc_hd__inv_2,44,1638.1,799.7,A=u_ahb_regs.u_register_side._0380_,peak_complement_159,100
merge output of PEAK bit 24,spare_clk_smp_g45_nand2_2_3,sky130_fd_sc_hd__nand2_2,45,1608.2,965.6,A=peak_merge_n_158 B=peak_complement_159,peak_merge_157,432
merge of PEAK bit 25,spare_clk_ahb_g67_nand2_2_2,sky130_fd_sc_hd__nand2_2,67,1583.3,908.5,A=@read_peak B=peak_peak25_34,peak_merge_n_161,228
complement of u_ahb_regs.u_register_side._0382_,spare_clk_smp_g49_inv_2_0,sky130_fd_sc_hd__inv_2,49,1805.0,919.4,A=u_ahb_regs.u_register_side._0382_,peak_complement_162,100
merge output of PEAK bit 25,spare_clk_smp_g38_nand2_2_3,sky130_fd_sc_hd__nand2_2,38,1461.0,802.4,A=peak_merge_n_161 B=peak_complement_162,peak_merge_160,607
merge of PEAK bit 26,spare_clk_smp_g44_mux2_2_8,sky130_fd_sc_hd__mux2_2,44,1641.7,802.4,A0=u_ahb_regs.u_register_side._0384_ A1=peak_peak26_38 S=@read_peak,peak_merge_163,655
merge of PEAK bit 27,spare_clk_smp_g44_nand2_2_3,sky130_fd_sc_hd__nand2_2,44,1639.4,799.7,A=@read_peak B=peak_peak27_40,peak_merge_n_165,280
complement of u_ahb_regs.u_register_side._0386_,spare_clk_smp_g49_inv_2_1,sky130_fd_sc_hd__inv_2,49,1806.9,916.6,A=u_ahb_regs.u_register_side._0386_,peak_complement_166,100
merge output of PEAK bit 27,spare_clk_smp_g49_nand2_2_2,sky130_fd_sc_hd__nand2_2,49,1800.0,919.4,A=peak_merge_n_165 B=peak_complement_166,peak_merge_164,0
repeater of merge27,spare_clk_smp_g59_inv_2_0,sky130_fd_sc_hd__inv_2,59,1830.8,859.5,A=peak_merge_164,peak_merge27_167,593
repeater of merge27,spare_clk_smp_g32_inv_2_0,sky130_fd_sc_hd__inv_2,32,1297.7,799.7,A=peak_merge27_167,peak_merge27_168,779
complement of u_ahb_regs.u_register_side._0388_,spare_clk_smp_g57_inv_2_1,sky130_fd_sc_hd__inv_2,57,1323.9,772.5,A=u_ahb_regs.u_register_side._0388_,peak_complement_170,100
merge of PEAK bit 28,spare_clk_smp_g49_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,49,1812.9,916.6,A1=@read_peak A2=peak_peak28_14 B1=peak_complement_170,peak_merge_169,0
repeater of merge28,spare_clk_smp_g59_nand2_2_3,sky130_fd_sc_hd__nand2_2,59,1834.5,856.8,A=peak_merge_169 B=peak_merge_169,peak_merge28_171,595
repeater of merge28,spare_clk_smp_g32_inv_2_1,sky130_fd_sc_hd__inv_2,32,1296.3,799.7,A=peak_merge28_171,peak_merge28_172,782
merge of PEAK bit 29,spare_clk_smp_g49_nand2_2_3,sky130_fd_sc_hd__nand2_2,49,1804.6,916.6,A=@read_peak B=peak_peak29_20,peak_merge_n_174,86
complement of u_ahb_regs.u_register_side._0391_,spare_clk_smp_g59_inv_2_1,sky130_fd_sc_hd__inv_2,59,1833.6,854.1,A=u_ahb_regs.u_register_side._0391_,peak_complement_175,100
merge output of PEAK bit 29,spare_clk_smp_g59_nand2_2_2,sky130_fd_sc_hd__nand2_2,59,1833.6,859.5,A=peak_merge_n_174 B=peak_complement_175,peak_merge_173,774
merge of PEAK bit 30,spare_clk_smp_g49_mux2_2_8,sky130_fd_sc_hd__mux2_2,49,1816.5,916.6,A0=u_ahb_regs.u_register_side._0168_ A1=peak_peak30_16 S=@read_peak,peak_merge_176,721
complement of u_ahb_regs.u_register_side._0395_,spare_clk_smp_g48_inv_2_0,sky130_fd_sc_hd__inv_2,48,1802.3,794.2,A=u_ahb_regs.u_register_side._0395_,peak_complement_178,100
merge of PEAK bit 31,spare_clk_smp_g49_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,49,1819.3,919.4,A1=@read_peak_n A2=peak_peak31_18 B1=peak_complement_178,peak_merge_177,0
repeater of merge31,spare_clk_smp_g59_mux2_2_8,sky130_fd_sc_hd__mux2_2,59,1844.6,862.2,A0=peak_merge_177,peak_merge31_179,791
enable tree,spare_clk_smp_g57_nand2_2_3,sky130_fd_sc_hd__nand2_2,57,1325.3,775.2,A=@enable B=@enable,peak_enable_180,333
enable tree,spare_clk_smp_g56_inv_2_0,sky130_fd_sc_hd__inv_2,56,1791.7,669.1,A=@enable,peak_enable_181,378
enable tree,spare_clk_smp_g47_inv_2_0,sky130_fd_sc_hd__inv_2,47,1802.3,628.3,A=@enable,peak_enable_182,61
enable tree,spare_clk_smp_g31_inv_2_0,sky130_fd_sc_hd__inv_2,31,1284.8,625.6,A=@enable,peak_enable_183,232
enable tree,spare_clk_smp_g31_nand2_2_3,sky130_fd_sc_hd__nand2_2,31,1282.5,633.8,A=@enable B=@enable,peak_enable_184,195
enable tree,spare_clk_smp_g47_nand2_2_3,sky130_fd_sc_hd__nand2_2,47,1808.3,625.6,A=@enable B=@enable,peak_enable_185,60
enable_n tree,spare_clk_smp_g42_nand2_2_3,sky130_fd_sc_hd__nand2_2,42,1634.4,451.5,A=@enable_n B=@enable_n,peak_enable_n_186,360
enable_n tree,spare_clk_smp_g28_inv_2_0,sky130_fd_sc_hd__inv_2,28,1134.8,628.3,A=@enable_n,peak_enable_n_187,372
enable_n tree,spare_clk_smp_g48_nand2_2_3,sky130_fd_sc_hd__nand2_2,48,1800.0,794.2,A=@enable_n B=@enable_n,peak_enable_n_188,361
enable_n tree,spare_clk_smp_g48_inv_2_1,sky130_fd_sc_hd__inv_2,48,1806.4,794.2,A=@enable_n,peak_enable_n_189,205
enable_n tree,spare_clk_smp_g48_nand2_2_2,sky130_fd_sc_hd__nand2_2,48,1802.3,799.7,A=@enable_n B=@enable_n,peak_enable_n_190,522
enable_n tree,spare_clk_smp_g28_nand2_2_3,sky130_fd_sc_hd__nand2_2,28,1129.3,622.9,A=@enable_n B=@enable_n,peak_enable_n_191,11
repeater of enable_n,spare_clk_smp_g42_nor2_2_5,sky130_fd_sc_hd__nor2_2,42,1641.3,443.4,A=net5682,peak_enable_n_192,176
repeater of enable_n,spare_clk_smp_g46_nor2_2_4,sky130_fd_sc_hd__nor2_2,46,1804.1,457.0,A=peak_enable_n_192,peak_enable_n_193,3
repeater of enable_n,spare_clk_smp_g46_nand2_2_2,sky130_fd_sc_hd__nand2_2,46,1804.1,459.7,A=peak_enable_n_193 B=peak_enable_n_193,peak_enable_n_194,342
repeater of enable_n,spare_clk_smp_g36_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,36,1472.9,435.2,A1=net5682 B1=net5682,peak_enable_n_195,198
repeater of enable_n,spare_clk_smp_g30_mux2_2_8,sky130_fd_sc_hd__mux2_2,30,1307.3,467.8,A0=peak_enable_n_195,peak_enable_n_196,333
read_peak tree,spare_clk_smp_g32_nand2_2_2,sky130_fd_sc_hd__nand2_2,32,1299.0,799.7,A=@read_peak B=@read_peak,peak_read_peak_197,217
read_peak tree,spare_clk_fec_g66_nand2_2_2,sky130_fd_sc_hd__nand2_2,66,1822.5,794.2,A=@read_peak B=@read_peak,peak_read_peak_198,612
read_peak tree,spare_clk_fec_g66_inv_2_1,sky130_fd_sc_hd__inv_2,66,1829.9,797.0,A=@read_peak,peak_read_peak_199,452
read_peak tree,spare_clk_fec_g66_inv_2_0,sky130_fd_sc_hd__inv_2,66,1824.8,791.5,A=@read_peak,peak_read_peak_200,344
read_peak tree,spare_clk_smp_g29_nand2_2_3,sky130_fd_sc_hd__nand2_2,29,1122.4,797.0,A=@read_peak B=@read_peak,peak_read_peak_201,179
read_peak tree,spare_clk_fec_g66_nand2_2_3,sky130_fd_sc_hd__nand2_2,66,1835.4,797.0,A=@read_peak B=@read_peak,peak_read_peak_202,21
repeater of read_peak,spare_clk_smp_g33_nor2_2_4,sky130_fd_sc_hd__nor2_2,33,1283.9,913.9,A=peak_decode_read_peak_9,peak_read_peak_203,133
repeater of read_peak,spare_clk_smp_g32_nor2_2_5,sky130_fd_sc_hd__nor2_2,32,1294.9,791.5,A=peak_read_peak_203,peak_read_peak_204,178
repeater of read_peak,spare_clk_smp_g45_nor2_2_5,sky130_fd_sc_hd__nor2_2,45,1605.9,965.6,A=peak_decode_read_peak_9,peak_read_peak_205,254
repeater of read_peak,spare_clk_smp_g49_nor2_2_4,sky130_fd_sc_hd__nor2_2,49,1810.6,916.6,A=peak_read_peak_205,peak_read_peak_206,145
read_peak_n tree,spare_clk_smp_g29_nand2_2_2,sky130_fd_sc_hd__nand2_2,29,1121.0,802.4,A=@read_peak_n B=@read_peak_n,peak_read_peak_n_207,391
read_peak_n tree,spare_clk_smp_g53_inv_2_0,sky130_fd_sc_hd__inv_2,53,1964.7,916.6,A=@read_peak_n,peak_read_peak_n_208,607
repeater of read_peak_n,spare_clk_smp_g57_nor2_2_5,sky130_fd_sc_hd__nor2_2,57,1336.8,783.4,A=peak_decode_read_peak_9,peak_read_peak_n_209,55
repeater of read_peak_n,spare_clk_smp_g32_nor2_2_4,sky130_fd_sc_hd__nor2_2,32,1300.4,802.4,A=peak_read_peak_n_209,peak_read_peak_n_210,179
repeater of read_peak_n,spare_clk_smp_g49_nor2_2_5,sky130_fd_sc_hd__nor2_2,49,1808.3,916.6,A=peak_decode_read_peak_9,peak_read_peak_n_211,87
repeater of read_peak_n,spare_clk_smp_g59_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,59,1838.6,859.5,B1=peak_read_peak_n_211,peak_read_peak_n_212,183

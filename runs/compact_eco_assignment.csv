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
repeater of peak28,spare_clk_smp_g41_nor2_2_5,sky130_fd_sc_hd__nor2_2,41,1610.5,291.0,A=u_corr_peak.mean_held\[13\],peak_peak28_10,198
repeater of peak28,spare_clk_smp_g42_mux2_2_8,sky130_fd_sc_hd__mux2_2,42,1642.7,457.0,A0=peak_peak28_10,peak_peak28_11,0
repeater of peak26,spare_clk_smp_g41_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,41,1607.2,299.2,B1=u_corr_peak.mean_held\[11\],peak_peak26_12,184
repeater of peak26,spare_clk_smp_g42_inv_2_0,sky130_fd_sc_hd__inv_2,42,1636.7,454.2,A=peak_peak26_12,peak_peak26_13,0
repeater of peak27,spare_clk_smp_g41_nor2_2_4,sky130_fd_sc_hd__nor2_2,41,1609.5,285.6,A=u_corr_peak.mean_held\[12\],peak_peak27_14,190
repeater of peak27,spare_clk_smp_g42_inv_2_1,sky130_fd_sc_hd__inv_2,42,1636.2,448.8,A=peak_peak27_14,peak_peak27_15,0
repeater of peak30,spare_clk_smp_g34_inv_2_1,sky130_fd_sc_hd__inv_2,34,1474.8,114.2,A=u_corr_peak.mean_held\[15\],peak_peak30_16,0
repeater of peak30,spare_clk_smp_g37_inv_2_1,sky130_fd_sc_hd__inv_2,37,1457.7,628.3,A=peak_peak30_16,peak_peak30_17,621
repeater of peak29,spare_clk_smp_g41_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,41,1608.2,293.8,A1=u_corr_peak.mean_held\[14\] B1=u_corr_peak.mean_held\[14\],peak_peak29_18,194
repeater of peak29,spare_clk_smp_g42_nand2_2_2,sky130_fd_sc_hd__nand2_2,42,1636.7,459.7,A=peak_peak29_18 B=peak_peak29_18,peak_peak29_19,0
repeater of peak31,spare_clk_smp_g34_mux2_2_8,sky130_fd_sc_hd__mux2_2,34,1474.8,119.7,A0=u_corr_peak.mean_held\[16\],peak_peak31_20,0
repeater of peak31,spare_clk_smp_g37_nand2_2_3,sky130_fd_sc_hd__nand2_2,37,1462.8,633.8,A=peak_peak31_20 B=peak_peak31_20,peak_peak31_21,602
repeater of peak22,spare_clk_smp_g41_nand2_2_3,sky130_fd_sc_hd__nand2_2,41,1608.2,291.0,A=u_corr_peak.mean_held\[7\] B=u_corr_peak.mean_held\[7\],peak_peak22_22,0
repeater of peak22,spare_clk_smp_g43_inv_2_1,sky130_fd_sc_hd__inv_2,43,1633.5,622.9,A=peak_peak22_22,peak_peak22_23,471
repeater of peak17,spare_clk_smp_g40_nand2_2_3,sky130_fd_sc_hd__nand2_2,40,1610.5,117.0,A=u_corr_peak.mean_held\[2\] B=u_corr_peak.mean_held\[2\],peak_peak17_24,0
repeater of peak17,spare_clk_smp_g43_nand2_2_3,sky130_fd_sc_hd__nand2_2,43,1634.8,622.9,A=peak_peak17_24 B=peak_peak17_24,peak_peak17_25,447
repeater of peak19,spare_clk_smp_g41_inv_2_1,sky130_fd_sc_hd__inv_2,41,1603.6,285.6,A=u_corr_peak.mean_held\[4\],peak_peak19_26,0
repeater of peak19,spare_clk_smp_g46_inv_2_0,sky130_fd_sc_hd__inv_2,46,1802.3,454.2,A=peak_peak19_26,peak_peak19_27,773
repeater of peak20,spare_clk_smp_g41_mux2_2_8,sky130_fd_sc_hd__mux2_2,41,1608.2,288.3,A0=u_corr_peak.mean_held\[5\],peak_peak20_28,0
repeater of peak21,spare_clk_smp_g41_nand2_2_2,sky130_fd_sc_hd__nand2_2,41,1607.2,285.6,A=u_corr_peak.mean_held\[6\] B=u_corr_peak.mean_held\[6\],peak_peak21_29,0
repeater of peak21,spare_clk_smp_g46_inv_2_1,sky130_fd_sc_hd__inv_2,46,1806.4,454.2,A=peak_peak21_29,peak_peak21_30,721
repeater of peak18,spare_clk_smp_g41_inv_2_0,sky130_fd_sc_hd__inv_2,41,1603.6,288.3,A=u_corr_peak.mean_held\[3\],peak_peak18_31,0
repeater of peak23,spare_clk_smp_g35_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,35,1477.1,288.3,B1=u_corr_peak.mean_held\[8\],peak_peak23_32,194
repeater of peak23,spare_clk_smp_g36_inv_2_0,sky130_fd_sc_hd__inv_2,36,1454.5,459.7,A=peak_peak23_32,peak_peak23_33,0
repeater of peak16,spare_clk_smp_g40_nand2_2_2,sky130_fd_sc_hd__nand2_2,40,1605.4,117.0,A=u_corr_peak.mean_held\[1\] B=u_corr_peak.mean_held\[1\],peak_peak16_34,0
repeater of peak16,spare_clk_smp_g43_mux2_2_8,sky130_fd_sc_hd__mux2_2,43,1634.8,633.8,A0=peak_peak16_34,peak_peak16_35,286
repeater of peak24,spare_clk_smp_g35_nor2_2_4,sky130_fd_sc_hd__nor2_2,35,1472.5,285.6,A=u_corr_peak.mean_held\[9\],peak_peak24_36,194
repeater of peak24,spare_clk_smp_g36_nand2_2_2,sky130_fd_sc_hd__nand2_2,36,1452.2,459.7,A=peak_peak24_36 B=peak_peak24_36,peak_peak24_37,0
repeater of peak25,spare_clk_smp_g35_nor2_2_5,sky130_fd_sc_hd__nor2_2,35,1470.2,285.6,A=u_corr_peak.mean_held\[10\],peak_peak25_38,312
repeater of peak25,spare_clk_smp_g55_inv_2_0,sky130_fd_sc_hd__inv_2,55,1370.3,497.8,A=peak_peak25_38,peak_peak25_39,0
repeater of peak25,spare_clk_smp_g55_inv_2_1,sky130_fd_sc_hd__inv_2,55,1371.7,497.8,A=peak_peak25_39,peak_peak25_40,231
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
repeater of max15,spare_clk_smp_g37_inv_2_0,sky130_fd_sc_hd__inv_2,37,1455.0,628.3,A=peak_max15_96,peak_max15_97,371
hold of PEAK[15],spare_clk_smp_g56_nand2_2_2,sky130_fd_sc_hd__nand2_2,56,1799.5,663.7,A=@enable_n B=peak_maximum_15,peak_capture_hold_95,10
load of PEAK[15],spare_clk_smp_g56_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,56,1793.5,661.0,A1=@enable_n A2=peak_max15_97 B1=peak_capture_hold_95,peak_capture_d_94,10
PEAK[15] (u_corr_peak.peak_maximum[15]),spare_clk_smp_g56_ff_1,sky130_fd_sc_hd__dfxtp_1,56,1801.8,663.7,D=peak_capture_d_94,peak_maximum_15,11
repeater of peak4,spare_clk_smp_g48_mux2_2_8,sky130_fd_sc_hd__mux2_2,48,1811.0,797.0,A0=peak_maximum_4,peak_peak4_98,626
repeater of peak14,spare_clk_smp_g47_inv_2_1,sky130_fd_sc_hd__inv_2,47,1809.6,628.3,A=peak_maximum_14,peak_peak14_99,668
repeater of peak8,spare_clk_smp_g31_inv_2_1,sky130_fd_sc_hd__inv_2,31,1296.3,628.3,A=peak_maximum_8,peak_peak8_100,538
repeater of peak6,spare_clk_smp_g30_nand2_2_3,sky130_fd_sc_hd__nand2_2,30,1295.8,462.4,A=peak_maximum_6 B=peak_maximum_6,peak_peak6_101,460
repeater of peak3,spare_clk_smp_g47_mux2_2_8,sky130_fd_sc_hd__mux2_2,47,1813.3,628.3,A0=peak_maximum_3,peak_peak3_102,636
repeater of peak12,spare_clk_smp_g56_mux2_2_8,sky130_fd_sc_hd__mux2_2,56,1801.8,666.4,A0=peak_maximum_12,peak_peak12_103,452
repeater of peak15,spare_clk_fec_g66_mux2_2_8,sky130_fd_sc_hd__mux2_2,66,1831.3,797.0,A0=peak_maximum_15,peak_peak15_104,326
repeater of peak1,spare_clk_smp_g43_inv_2_0,sky130_fd_sc_hd__inv_2,43,1632.5,628.3,A=peak_maximum_1,peak_peak1_105,396
repeater of peak7,spare_clk_smp_g38_nor2_2_5,sky130_fd_sc_hd__nor2_2,38,1469.2,791.5,A=peak_maximum_7,peak_peak7_106,291
repeater of peak5,spare_clk_smp_g44_inv_2_0,sky130_fd_sc_hd__inv_2,44,1636.2,799.7,A=peak_maximum_5,peak_peak5_107,270
repeater of peak11,spare_clk_smp_g31_nor2_2_5,sky130_fd_sc_hd__nor2_2,31,1305.9,628.3,A=peak_maximum_11,peak_peak11_108,170
repeater of peak13,spare_clk_smp_g38_inv_2_0,sky130_fd_sc_hd__inv_2,38,1460.0,805.1,A=peak_maximum_13,peak_peak13_109,143
merge of PEAK bit 0,spare_clk_smp_g60_mux2_2_8,sky130_fd_sc_hd__mux2_2,60,1498.2,886.7,A0=u_ahb_regs.u_register_side._0041_ A1=peak_maximum_0 S=@read_peak,peak_merge_110,112
complement of u_ahb_regs.u_register_side._0041_,spare_clk_smp_g60_inv_2_0,sky130_fd_sc_hd__inv_2,60,1490.4,884.0,A=u_ahb_regs.u_register_side._0041_,peak_complement_112,100
merge of PEAK bit 1,spare_clk_smp_g60_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,60,1497.8,889.4,A1=@read_peak_n A2=peak_peak1_105 B1=peak_complement_112,peak_merge_111,27
merge of PEAK bit 2,spare_clk_smp_g60_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,60,1494.5,889.4,A1=@read_peak A2=peak_maximum_2 B1=u_ahb_regs.u_register_side._0041_,peak_merge_113,0
repeater of merge2,spare_clk_smp_g39_nor2_2_4,sky130_fd_sc_hd__nor2_2,39,1462.8,919.4,A=peak_merge_113,peak_merge2_114,37
merge of PEAK bit 3,spare_clk_smp_g39_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,39,1468.8,919.4,A1=@read_peak A2=peak_peak3_102 B1=net6348,peak_merge_115,0
repeater of merge3,spare_clk_smp_g39_inv_2_1,sky130_fd_sc_hd__inv_2,39,1454.5,919.4,A=peak_merge_115,peak_merge3_116,63
complement of net7471,spare_clk_smp_g33_inv_2_0,sky130_fd_sc_hd__inv_2,33,1282.0,919.4,A=net7471,peak_complement_118,100
merge of PEAK bit 4,spare_clk_smp_g33_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,33,1301.8,913.9,A1=@read_peak A2=peak_peak4_98 B1=peak_complement_118,peak_merge_117,118
merge of PEAK bit 5,spare_clk_smp_g39_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,39,1486.3,919.4,A1=@read_peak_n A2=peak_peak5_107 B1=u_ahb_regs.u_register_side._0257_,peak_merge_119,0
repeater of merge5,spare_clk_smp_g39_inv_2_0,sky130_fd_sc_hd__inv_2,39,1450.8,919.4,A=peak_merge_119,peak_merge5_120,40
merge of PEAK bit 6,spare_clk_smp_g33_mux2_2_8,sky130_fd_sc_hd__mux2_2,33,1306.9,911.2,A0=net7473 A1=peak_peak6_101 S=@read_peak,peak_merge_121,141
merge of PEAK bit 7,spare_clk_smp_g33_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,33,1303.2,916.6,A1=@read_peak_n A2=peak_peak7_106 B1=net7474,peak_merge_122,0
repeater of merge7,spare_clk_smp_g33_nand2_2_3,sky130_fd_sc_hd__nand2_2,33,1288.5,916.6,A=peak_merge_122 B=peak_merge_122,peak_merge7_123,219
merge of PEAK bit 8,spare_clk_smp_g39_mux2_2_8,sky130_fd_sc_hd__mux2_2,39,1527.2,935.7,A0=u_ahb_regs.u_register_side._0114_ A1=peak_peak8_100 S=@read_peak,peak_merge_124,68
merge of PEAK bit 9,spare_clk_smp_g38_mux2_2_8,sky130_fd_sc_hd__mux2_2,38,1475.2,799.7,A0=net6348 A1=peak_maximum_9 S=@read_peak,peak_merge_125,120
complement of net7266,spare_clk_smp_g33_inv_2_1,sky130_fd_sc_hd__inv_2,33,1284.8,916.6,A=net7266,peak_complement_127,100
merge of PEAK bit 10,spare_clk_smp_g32_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,32,1302.7,802.4,A1=@read_peak A2=peak_maximum_10 B1=peak_complement_127,peak_merge_126,0
repeater of merge10,spare_clk_smp_g31_mux2_2_8,sky130_fd_sc_hd__mux2_2,31,1300.4,628.3,A0=peak_merge_126,peak_merge10_128,438
merge of PEAK bit 11,spare_clk_smp_g32_mux2_2_8,sky130_fd_sc_hd__mux2_2,32,1307.8,797.0,A0=net7475 A1=peak_peak11_108 S=@read_peak,peak_merge_129,204
merge of PEAK bit 12,spare_clk_ahb_g67_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,67,1589.3,905.8,A1=@read_peak A2=peak_peak12_103 B1=net6348,peak_merge_130,0
repeater of merge12,spare_clk_ahb_g67_inv_2_0,sky130_fd_sc_hd__inv_2,67,1591.1,908.5,A=peak_merge_130,peak_merge12_131,141
merge of PEAK bit 13,spare_clk_smp_g57_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,57,1351.9,769.8,A1=@read_peak_n A2=peak_peak13_109 B1=net7477,peak_merge_132,0
repeater of merge13,spare_clk_smp_g57_nand2_2_2,sky130_fd_sc_hd__nand2_2,57,1342.3,775.2,A=peak_merge_132 B=peak_merge_132,peak_merge13_133,223
merge of PEAK bit 14,spare_clk_smp_g32_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,32,1307.8,794.2,A1=@read_peak_n A2=peak_peak14_99 B1=net11380,peak_merge_134,0
repeater of merge14,spare_clk_smp_g32_nand2_2_3,sky130_fd_sc_hd__nand2_2,32,1305.5,794.2,A=peak_merge_134 B=peak_merge_134,peak_merge14_135,235
merge of PEAK bit 15,spare_clk_ahb_g67_mux2_2_8,sky130_fd_sc_hd__mux2_2,67,1600.3,892.2,A0=u_ahb_regs.u_register_side._0041_ A1=peak_peak15_104 S=@read_peak,peak_merge_136,129
merge of PEAK bit 16,spare_clk_ahb_g67_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,67,1612.3,897.6,A1=@read_peak_n A2=peak_peak16_35 B1=peak_complement_112,peak_merge_137,205
merge of PEAK bit 17,spare_clk_smp_g57_mux2_2_8,sky130_fd_sc_hd__mux2_2,57,1337.2,772.5,A0=net7002 A1=peak_peak17_25 S=@read_peak,peak_merge_138,216
complement of net6348,spare_clk_smp_g38_inv_2_1,sky130_fd_sc_hd__inv_2,38,1461.9,797.0,A=net6348,peak_complement_140,100
merge of PEAK bit 18,spare_clk_smp_g45_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,45,1609.1,960.2,A1=@read_peak_n A2=peak_peak18_31 B1=peak_complement_140,peak_merge_139,247
merge of PEAK bit 19,spare_clk_smp_g57_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,57,1341.8,767.0,A1=@read_peak A2=peak_peak19_27 B1=u_ahb_regs.u_register_side._0366_,peak_merge_141,0
repeater of merge19,spare_clk_smp_g57_nor2_2_4,sky130_fd_sc_hd__nor2_2,57,1340.0,775.2,A=peak_merge_141,peak_merge19_142,191
merge of PEAK bit 20,spare_clk_smp_g45_mux2_2_8,sky130_fd_sc_hd__mux2_2,45,1608.2,973.8,A0=net6348 A1=peak_peak20_28 S=@read_peak,peak_merge_143,272
merge of PEAK bit 21,spare_clk_smp_g45_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,45,1607.7,976.5,A1=@read_peak A2=peak_peak21_30 B1=net11389,peak_merge_144,0
repeater of merge21,spare_clk_smp_g45_nand2_2_2,sky130_fd_sc_hd__nand2_2,45,1610.0,971.0,A=peak_merge_144 B=peak_merge_144,peak_merge21_145,267
merge of PEAK bit 22,spare_clk_smp_g39_nand2_2_3,sky130_fd_sc_hd__nand2_2,39,1459.1,919.4,A=@read_peak B=peak_peak22_23,peak_merge_n_147,3
merge output of PEAK bit 22,spare_clk_smp_g39_nand2_2_2,sky130_fd_sc_hd__nand2_2,39,1455.9,919.4,A=peak_merge_n_147 B=peak_complement_140,peak_merge_146,49
merge of PEAK bit 23,spare_clk_smp_g38_nand2_2_3,sky130_fd_sc_hd__nand2_2,38,1461.0,802.4,A=@read_peak B=peak_peak23_33,peak_merge_n_149,228
merge output of PEAK bit 23,spare_clk_ahb_g67_nand2_2_2,sky130_fd_sc_hd__nand2_2,67,1583.3,908.5,A=peak_merge_n_149 B=peak_complement_140,peak_merge_148,169
merge of PEAK bit 24,spare_clk_smp_g44_mux2_2_8,sky130_fd_sc_hd__mux2_2,44,1641.7,802.4,A0=net14228 A1=peak_peak24_37 S=@read_peak,peak_merge_150,634
merge of PEAK bit 25,spare_clk_smp_g37_mux2_2_8,sky130_fd_sc_hd__mux2_2,37,1475.2,625.6,A0=u_ahb_regs.u_register_side._0012_ A1=peak_peak25_40 S=@read_peak,peak_merge_151,0
repeater of merge25,spare_clk_smp_g37_nor2_2_5,sky130_fd_sc_hd__nor2_2,37,1472.0,620.2,A=peak_merge_151,peak_merge25_152,300
repeater of merge25,spare_clk_smp_g57_inv_2_1,sky130_fd_sc_hd__inv_2,57,1323.9,772.5,A=peak_merge25_152,peak_merge25_153,767
merge of PEAK bit 26,spare_clk_smp_g49_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,49,1812.9,916.6,A1=@read_peak A2=peak_peak26_13 B1=net14228,peak_merge_154,0
repeater of merge26,spare_clk_smp_g49_inv_2_1,sky130_fd_sc_hd__inv_2,49,1806.9,916.6,A=peak_merge_154,peak_merge26_155,700
merge of PEAK bit 27,spare_clk_smp_g49_mux2_2_8,sky130_fd_sc_hd__mux2_2,49,1816.5,916.6,A0=net11374 A1=peak_peak27_15 S=@read_peak,peak_merge_156,0
repeater of merge27,spare_clk_smp_g49_nor2_2_4,sky130_fd_sc_hd__nor2_2,49,1810.6,916.6,A=peak_merge_156,peak_merge27_157,8
repeater of merge27,spare_clk_smp_g49_inv_2_0,sky130_fd_sc_hd__inv_2,49,1805.0,919.4,A=peak_merge27_157,peak_merge27_158,716
complement of net11374,spare_clk_ahb_g67_inv_2_1,sky130_fd_sc_hd__inv_2,67,1586.1,903.0,A=net11374,peak_complement_160,100
merge of PEAK bit 28,spare_clk_smp_g49_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,49,1819.3,919.4,A1=@read_peak_n A2=peak_peak28_11 B1=peak_complement_160,peak_merge_159,0
repeater of merge28,spare_clk_smp_g49_nor2_2_5,sky130_fd_sc_hd__nor2_2,49,1808.3,916.6,A=peak_merge_159,peak_merge28_161,246
repeater of merge28,spare_clk_smp_g45_inv_2_1,sky130_fd_sc_hd__inv_2,45,1608.6,962.9,A=peak_merge28_161,peak_merge28_162,477
merge of PEAK bit 29,spare_clk_smp_g59_a21oi_2_6,sky130_fd_sc_hd__a21oi_2,59,1838.6,859.5,A1=@read_peak A2=peak_peak29_19 B1=net14228,peak_merge_163,0
repeater of merge29,spare_clk_smp_g59_inv_2_0,sky130_fd_sc_hd__inv_2,59,1830.8,859.5,A=peak_merge_163,peak_merge29_164,774
merge of PEAK bit 30,spare_clk_smp_g59_mux2_2_8,sky130_fd_sc_hd__mux2_2,59,1844.6,862.2,A0=net11374 A1=peak_peak30_17 S=@read_peak,peak_merge_165,0
repeater of merge30,spare_clk_smp_g59_nor2_2_4,sky130_fd_sc_hd__nor2_2,59,1835.9,859.5,A=peak_merge_165,peak_merge30_166,256
repeater of merge30,spare_clk_smp_g44_nand2_2_3,sky130_fd_sc_hd__nand2_2,44,1639.4,799.7,A=peak_merge30_166 B=peak_merge30_166,peak_merge30_167,661
complement of net14228,spare_clk_smp_g45_inv_2_0,sky130_fd_sc_hd__inv_2,45,1610.5,965.6,A=net14228,peak_complement_169,100
merge of PEAK bit 31,spare_clk_smp_g59_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,59,1841.4,856.8,A1=@read_peak_n A2=peak_peak31_21 B1=peak_complement_169,peak_merge_168,0
repeater of merge31,spare_clk_smp_g59_nor2_2_5,sky130_fd_sc_hd__nor2_2,59,1836.8,856.8,A=peak_merge_168,peak_merge31_170,256
repeater of merge31,spare_clk_smp_g44_inv_2_1,sky130_fd_sc_hd__inv_2,44,1638.1,799.7,A=peak_merge31_170,peak_merge31_171,651
enable tree,spare_clk_smp_g57_nand2_2_3,sky130_fd_sc_hd__nand2_2,57,1325.3,775.2,A=@enable B=@enable,peak_enable_172,333
enable tree,spare_clk_smp_g56_inv_2_0,sky130_fd_sc_hd__inv_2,56,1791.7,669.1,A=@enable,peak_enable_173,378
enable tree,spare_clk_smp_g56_inv_2_1,sky130_fd_sc_hd__inv_2,56,1795.8,658.2,A=@enable,peak_enable_174,56
enable tree,spare_clk_smp_g31_inv_2_0,sky130_fd_sc_hd__inv_2,31,1284.8,625.6,A=@enable,peak_enable_175,232
enable tree,spare_clk_smp_g31_nand2_2_3,sky130_fd_sc_hd__nand2_2,31,1282.5,633.8,A=@enable B=@enable,peak_enable_176,195
enable tree,spare_clk_smp_g56_nand2_2_3,sky130_fd_sc_hd__nand2_2,56,1791.2,658.2,A=@enable B=@enable,peak_enable_177,16
enable_n tree,spare_clk_smp_g47_inv_2_0,sky130_fd_sc_hd__inv_2,47,1802.3,628.3,A=@enable_n,peak_enable_n_178,352
enable_n tree,spare_clk_smp_g57_inv_2_0,sky130_fd_sc_hd__inv_2,57,1319.7,780.6,A=@enable_n,peak_enable_n_179,396
enable_n tree,spare_clk_smp_g45_nand2_2_3,sky130_fd_sc_hd__nand2_2,45,1608.2,965.6,A=@enable_n B=@enable_n,peak_enable_n_180,396
enable_n tree,spare_clk_smp_g47_nand2_2_3,sky130_fd_sc_hd__nand2_2,47,1808.3,625.6,A=@enable_n B=@enable_n,peak_enable_n_181,68
enable_n tree,spare_clk_smp_g48_inv_2_1,sky130_fd_sc_hd__inv_2,48,1806.4,794.2,A=@enable_n,peak_enable_n_182,179
enable_n tree,spare_clk_smp_g33_nand2_2_2,sky130_fd_sc_hd__nand2_2,33,1282.5,916.6,A=@enable_n B=@enable_n,peak_enable_n_183,548
repeater of enable_n,spare_clk_smp_g42_nand2_2_3,sky130_fd_sc_hd__nand2_2,42,1634.4,451.5,A=net5682 B=net5682,peak_enable_n_184,515
repeater of enable_n,spare_clk_smp_g36_o21ai_2_7,sky130_fd_sc_hd__o21ai_2,36,1472.9,435.2,A1=net5682 B1=net5682,peak_enable_n_185,198
repeater of enable_n,spare_clk_smp_g30_mux2_2_8,sky130_fd_sc_hd__mux2_2,30,1307.3,467.8,A0=peak_enable_n_185,peak_enable_n_186,474
read_peak tree,spare_clk_smp_g32_nand2_2_2,sky130_fd_sc_hd__nand2_2,32,1299.0,799.7,A=@read_peak B=@read_peak,peak_read_peak_187,437
read_peak tree,spare_clk_smp_g32_inv_2_0,sky130_fd_sc_hd__inv_2,32,1297.7,799.7,A=@read_peak,peak_read_peak_188,202
read_peak tree,spare_clk_smp_g49_nand2_2_2,sky130_fd_sc_hd__nand2_2,49,1800.0,919.4,A=@read_peak B=@read_peak,peak_read_peak_189,339
read_peak tree,spare_clk_smp_g48_nand2_2_3,sky130_fd_sc_hd__nand2_2,48,1800.0,794.2,A=@read_peak B=@read_peak,peak_read_peak_190,510
read_peak tree,spare_clk_smp_g59_nand2_2_2,sky130_fd_sc_hd__nand2_2,59,1833.6,859.5,A=@read_peak B=@read_peak,peak_read_peak_191,92
read_peak tree,spare_clk_smp_g32_inv_2_1,sky130_fd_sc_hd__inv_2,32,1296.3,799.7,A=@read_peak,peak_read_peak_192,3
read_peak tree,spare_clk_smp_g59_nand2_2_3,sky130_fd_sc_hd__nand2_2,59,1834.5,856.8,A=@read_peak B=@read_peak,peak_read_peak_193,194
read_peak_n tree,spare_clk_smp_g49_nand2_2_3,sky130_fd_sc_hd__nand2_2,49,1804.6,916.6,A=@read_peak_n B=@read_peak_n,peak_read_peak_n_194,441
read_peak_n tree,spare_clk_smp_g29_nand2_2_2,sky130_fd_sc_hd__nand2_2,29,1121.0,802.4,A=@read_peak_n B=@read_peak_n,peak_read_peak_n_195,391
read_peak_n tree,spare_clk_smp_g59_inv_2_1,sky130_fd_sc_hd__inv_2,59,1833.6,854.1,A=@read_peak_n,peak_read_peak_n_196,90
read_peak_n tree,spare_clk_fec_g66_nand2_2_2,sky130_fd_sc_hd__nand2_2,66,1822.5,794.2,A=@read_peak_n B=@read_peak_n,peak_read_peak_n_197,162
read_peak_n tree,spare_clk_smp_g29_inv_2_0,sky130_fd_sc_hd__inv_2,29,1119.6,802.4,A=@read_peak_n,peak_read_peak_n_198,1
repeater of read_peak_n,spare_clk_smp_g45_nor2_2_5,sky130_fd_sc_hd__nor2_2,45,1605.9,965.6,A=peak_decode_read_peak_n_8,peak_read_peak_n_199,203
repeater of read_peak_n,spare_clk_smp_g44_nor2_2_5,sky130_fd_sc_hd__nor2_2,44,1639.9,797.0,A=peak_read_peak_n_199,peak_read_peak_n_200,185
repeater of read_peak_n,spare_clk_smp_g48_nand2_2_2,sky130_fd_sc_hd__nand2_2,48,1802.3,799.7,A=peak_decode_read_peak_n_8 B=peak_decode_read_peak_n_8,peak_read_peak_n_201,633
repeater of read_peak_n,spare_clk_smp_g33_nor2_2_4,sky130_fd_sc_hd__nor2_2,33,1283.9,913.9,A=peak_read_peak_n_201,peak_read_peak_n_202,276

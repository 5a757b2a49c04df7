*SPEF "IEEE 1481-1998"
*DESIGN "room_hold"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 hA
*2 hB
*3 nbr

*D_NET *1 0.003
*CONN
*I u1:X O
*I u2:A I
*CAP
1 *1:1 0.002
2 *1:1 *3:1 0.0006
3 *1:2 *3:2 0.0004
*RES
1 u1:X *1:1 10.0
2 *1:1 *1:2 10.0
3 *1:2 u2:A 10.0
*END

*D_NET *2 0.003
*CONN
*I u3:X O
*I u4:A I
*CAP
1 *2:1 0.002
2 *2:1 *3:1 0.001
*RES
1 u3:X *2:1 10.0
2 *2:1 u4:A 10.0
*END

*D_NET *3 0.004
*CONN
*I u5:X O
*I u6:A I
*CAP
1 *3:1 0.002
2 *3:1 *1:1 0.0006
3 *3:2 *1:2 0.0004
4 *3:1 *2:1 0.001
*RES
1 u5:X *3:1 10.0
2 *3:1 *3:2 10.0
3 *3:2 u6:A 10.0
*END

* LVS netlist of the tv_sensor macro, a black box: only its pins are compared, so the subcircuit holds no devices.
*.PININFO CLK:I RST_N:I START:I SEL:I DONE:O VALUE[0]:O VALUE[1]:O VALUE[2]:O VALUE[3]:O VALUE[4]:O VALUE[5]:O
*.PININFO VALUE[6]:O VALUE[7]:O VALUE[8]:O VALUE[9]:O VALUE[10]:O VALUE[11]:O VDDA:B VSSA:B
.SUBCKT tv_sensor CLK RST_N START SEL DONE VALUE[0] VALUE[1] VALUE[2] VALUE[3] VALUE[4] VALUE[5] VALUE[6]
+ VALUE[7] VALUE[8] VALUE[9] VALUE[10] VALUE[11] VDDA VSSA
.ENDS tv_sensor

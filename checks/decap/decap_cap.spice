* small-signal capacitance of the decap cells at 1.2 V
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

Vdd4 vdd4 0 dc 1.2 ac 1
X4 vdd4 0 sg13g2_decap_4
Vdd8 vdd8 0 dc 1.2 ac 1
X8 vdd8 0 sg13g2_decap_8

.control
ac lin 1 1meg 1meg
let c4 = imag(i(vdd4)) / (2 * pi * 1e6) * -1e15
let c8 = imag(i(vdd8)) / (2 * pi * 1e6) * -1e15
print c4 c8
.endc
.end

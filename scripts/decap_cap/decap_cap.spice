* capacitance of the kit's decap cells sg13g2_decap_8 and sg13g2_decap_4

.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

.param supply=1.2
.temp 25

* each cell on its own source: bias, small signal and a slow ramp about the bias
vdd8 vdd8 0 dc {supply} ac 1 pwl(0 {supply-0.05} 10n {supply+0.05})
xdecap8 vdd8 0 sg13g2_decap_8
vdd4 vdd4 0 dc {supply} ac 1 pwl(0 {supply-0.05} 10n {supply+0.05})
xdecap4 vdd4 0 sg13g2_decap_4

.control
* leakage at the bias
op
let leak8 = -1e9*i(vdd8)
let leak4 = -1e9*i(vdd4)
echo "RESULT op decap_8 nA" $&leak8
echo "RESULT op decap_4 nA" $&leak4

* small signal at the clock frequency
ac lin 1 160e6 160e6
let omega = 2*pi*160e6
let z8 = -1/i(vdd8)
let z4 = -1/i(vdd4)
let ac8 = -1e15/(omega*imag(z8))
let ac4 = -1e15/(omega*imag(z4))
let esr8 = real(z8)
let esr4 = real(z4)
echo "RESULT ac decap_8 fF" $&ac8 "ohm" $&esr8
echo "RESULT ac decap_4 fF" $&ac4 "ohm" $&esr4

* C = I / (dV/dt) in the middle of the 100 mV ramp
tran 10p 10n
meas tran current8 find i(vdd8) at=5n
meas tran current4 find i(vdd4) at=5n
let slope = 0.1/10e-9
let tran8 = -1e15*current8/slope
let tran4 = -1e15*current4/slope
echo "RESULT tran decap_8 fF" $&tran8
echo "RESULT tran decap_4 fF" $&tran4
.endc

.end

* Netlist for VDD on default

* Resistive network
R0 Node_M2_0_0 Node_M2_1000_0 R=1.000000e+00
R1 Node_M2_1000_0 ITermNode_M1_1000_0 R=1.000000e-03

* Sinks
* Sink for place1/VDD
I0 ITermNode_M1_1000_0 0 DC 2.000e-03

* Sources
V0 Node_M2_0_0 0 DC 0.700000

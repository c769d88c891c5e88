.. ------------------------------------------------------------------
.. power-gating.rst   Idle power and hierarchical core_clk gating
.. ------------------------------------------------------------------

==========================================
Run power-gating: idle power on core_clk
==========================================

The project's power check ran the bench's workload, idle and one_channel runs on the first routed database of the
flow (placement estimates of the parasitics, typical corner). Standard-cell power was 22.35 mW at full load,
6.42 mW idle (28.7%, limit 15%) and 11.16 mW with one channel (50.0%, limit 40%). In idle the clock group alone was
4.52 mW. The core_clk root tree, about 300 buffers from the pad, reached some 540 clock gates that synthesis had
inferred from register enables and about 470 ungated flops, and all of it toggled at 115 MHz while acquisition was
stopped. Only the channels and the two banks had root gates.

The idle consumers, with each unit charged for its share of the clock tree, are given below.

==================================== ========== ==============================================
Unit                                 Idle (mW)  Mostly
==================================== ========== ==============================================
register file                        1.76       clock tree 1.30, inferred gates 0.40
four channels                        1.90       ADC input path about 1.0, ungated roots 0.7
two lanes                            0.83       clock tree, channel multiplexer toggling
peak fitter                          0.66       clock tree 0.47
histogram request sides              0.68       clock tree
sum spectrum top level               0.27
north-row BIST engine                0.20
==================================== ========== ==============================================

Root gates were added in front of each lane, the peak fitter, the register file's host side and its status side, the
histogram request sides and the north-row BIST engine, each enabled one cycle ahead from a register on the ungated
root, with the synchronized BIST run ORed in. The SPI request synchronizer and the register file's state machine stay
on the root, so the SPI handshake is unchanged. The results on the routed database of a clean build at commit b0c2d28
(flow through routing, then make check-power and make check-gating) are given below.

===================== =================== ===================
Figure                Before              After
===================== =================== ===================
Full load             22.35 mW            20.46 mW
Idle                  6.42 mW (28.7%)     3.18 mW (15.5%)
One channel           11.16 mW (50.0%)    7.39 mW (36.1%)
Idle clock group      4.52 mW             1.86 mW
Flops behind gates    93.8%               95.7%
func setup / hold     +0.507 / +0.171 ns  +0.564 / +0.191 ns
===================== =================== ===================

The idle target is still missed by 0.5 points. Most of the remaining idle power is on the ADC side. Hold repair put
2,237 delay cells on the capture flops' inputs, about 13 per bit, because the adc_dco tree reaches the capture flops
4 ns after the pad while the ADC's data may change 1.0 ns after each edge. These cells switch with the ADC's baseline
whether or not any clock runs, and drew 0.81 mW in idle. An earlier build of the same RTL had a 3.5 ns tree and
passed at 14.8%. A short clock branch from the DCO pad to the capture band, which the specification plans (about
0.6 ns of added data delay), is the next change. The flow also repairs hold in shift mode on the capture registers'
data pins, which scan enable deselects there; that repair added about 600 of these buffers, and a written hold
exception for those pins in shift mode would remove it.

The bench passed on the changed RTL, mutants stood at 27 of 30 and 17 of 20, and equivalence passed. A further root
gate on the sum spectrum's top level reached 13.1% idle on the clock-tree database but missed func setup by 59 ps on
an adc_dco capture input after routing, and was not kept.

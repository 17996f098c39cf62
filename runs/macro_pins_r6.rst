Macro pins of run r6
====================

``scripts/macro_pins.tcl`` on the flow's routed database of run ``r6``
(``build/flow-r6/results/ihp-sg13g2/ubd/base/6_final.odb``, before any ECO),
with sign-off's slow-corner parasitics of that database
(``signoff run --only slack,electrical,clocks -D flow=build/flow-r6 -D
stage=base``). Each signal pin of every macro has its own buffer, fixed in
the first row in front of the pin edge (``flow/macro_pins.tcl``). The share
is the figure against its Liberty limit: load on outputs, slew on inputs.

Worst pins first:

::

    macro                  pin                dir  net                                 wire um      value      limit   share
    u_fifo_1_lo.u_macro    B_CLK              in   clknet_7_38_0_clk_regs               1279.3  0.2830 ns  0.5952 ns   47.5%
    u_fifo_1_lo.u_macro    A_CLK              in   clknet_7_38_0_clk_regs               1279.3  0.2828 ns  0.5952 ns   47.5%
    u_onu_table.u_macro    A_CLK              in   clknet_7_91_0_clk_regs                712.6  0.1411 ns  0.5952 ns   23.7%
    u_onu_table.u_macro    A_ADDR[3]          in   u_onu_table.pin_net_A_ADDR_3           17.1  0.1054 ns  0.5952 ns   17.7%
    u_fifo_1_lo.u_macro    A_ADDR[6]          in   u_fifo_1_lo.pin_net_A_ADDR_6           16.6  0.1013 ns  0.5952 ns   17.0%
    u_frag_ctx_lo.u_macro  A_ADDR[8]          in   u_frag_ctx_lo.pin_net_A_ADDR_8         18.1  0.1005 ns  0.5952 ns   16.9%
    u_frag_ctx_lo.u_macro  A_ADDR[6]          in   u_frag_ctx_lo.pin_net_A_ADDR_6         17.0  0.0999 ns  0.5952 ns   16.8%
    u_fifo_0_hi.u_macro    A_ADDR[6]          in   u_fifo_0_hi.pin_net_A_ADDR_6           17.3  0.0996 ns  0.5952 ns   16.7%
    u_onu_table.u_macro    A_ADDR[2]          in   u_onu_table.pin_net_A_ADDR_2           19.3  0.0992 ns  0.5952 ns   16.7%
    u_grant_hist_lo.u_macro A_ADDR[6]          in   u_grant_hist_lo.pin_net_A_ADDR_6       16.7  0.0988 ns  0.5952 ns   16.6%
    u_onu_table.u_macro    A_ADDR[0]          in   u_onu_table.pin_net_A_ADDR_0           16.6  0.0986 ns  0.5952 ns   16.6%

Per macro (``near`` counts pins within 90% of their limit):

::

    macro                    pins   read   open  worst                                         share   near
    u_fifo_0_hi.u_macro       376    344     32  A_ADDR[6] in 0.0996 of 0.5952                 16.7%      0
    u_fifo_0_lo.u_macro       376    344     32  B_ADDR[6] in 0.0952 of 0.5952                 16.0%      0
    u_fifo_1_hi.u_macro       376    344     32  A_ADDR[6] in 0.0960 of 0.5952                 16.1%      0
    u_fifo_1_lo.u_macro       376    344     32  B_CLK in 0.2830 of 0.5952                     47.5%      0
    u_frag_ctx_hi.u_macro     376    344     32  A_ADDR[6] in 0.0980 of 0.5952                 16.5%      0
    u_frag_ctx_lo.u_macro     376    344     32  A_ADDR[8] in 0.1005 of 0.5952                 16.9%      0
    u_grant_hist_hi.u_macro    376    344     32  A_ADDR[8] in 0.0977 of 0.5952                 16.4%      0
    u_grant_hist_lo.u_macro    376    344     32  A_ADDR[6] in 0.0988 of 0.5952                 16.6%      0
    u_key_store_hi.u_macro    346    346      0  A_CLK in 0.0939 of 0.5952                     15.8%      0
    u_key_store_lo.u_macro    346    346      0  A_ADDR[6] in 0.0876 of 0.5952                 14.7%      0
    u_onu_table.u_macro       342    342      0  A_CLK in 0.1411 of 0.5952                     23.7%      0
    
    3786 pins read on 11 macros, 256 outputs left open, 0 not read

On run ``r4`` without the buffers the same script read 111.4% on
``u_key_store_hi`` ``A_DOUT[31]`` (71.3 fF for 64), 100.8% on ``A_DOUT[17]``,
100.3% on ``u_onu_table`` ``A_DIN[11]``, and 19 pins within 90% of their
limit. The worst output of ``r6`` loads 7.3 fF (``u_onu_table`` ``A_DOUT[47]``, 11.3%) and every data input is under 18% of its limit; the worst figure
is a clock pin's slew (``u_fifo_1_lo`` ``B_CLK``, 0.283 ns, 47.5%), which the
clock tree drives. After the ECO round and the load fix
------------------------------------

The same script on the signed-off database (variant ``eco_fix`` of the clean
run of commit ``a36da9d``) with sign-off's slow-corner parasitics of it:

::

    u_fifo_1_lo.u_macro    B_CLK              in   clknet_7_38_0_clk_regs               1277.9  0.2836 ns  0.5952 ns   47.6%
    u_grant_hist_lo.u_macro B_DOUT[28]         out  u_grant_hist_lo.pin_net_B_DOUT_28      30.8  0.0212 pF  0.0640 pF   33.2%
    u_grant_hist_lo.u_macro B_DOUT[30]         out  u_grant_hist_lo.pin_net_B_DOUT_30      29.0  0.0194 pF  0.0640 pF   30.3%
    u_onu_table.u_macro    A_CLK              in   clknet_7_91_0_clk_regs                712.6  0.1399 ns  0.5952 ns   23.5%
    u_grant_hist_lo.u_macro B_DOUT[27]         out  u_grant_hist_lo.pin_net_B_DOUT_27      22.5  0.0120 pF  0.0640 pF   18.8%
    u_onu_table.u_macro    A_ADDR[3]          in   u_onu_table.pin_net_A_ADDR_3           17.1  0.1058 ns  0.5952 ns   17.8%

No macro pin is within 90% of its limit. Three outputs of
``u_grant_hist_lo`` load more than before the round (21.2 fF at most, 33.2%),
since the ECO's setup repair sized their pin buffers from ``sg13g2_buf_4``
up to ``sg13g2_buf_16`` and legalization moved them one row further from the
macro; every data input stays under 18%.

Pin order
=========

The block has 230 signal pins on the die edges. The table lists them edge by
edge, counterclockwise from the south-west corner, with the centre of each pin
shape in um from the die origin. The die is 196.722 x 164.700 um. The supply
pins VDD and VSS are straps on M9 across the whole die and are not listed.

The table is written by ``make pin-order`` (``scripts/pin_order.tcl``) from the
routed DEF of run 18 (make signoff from an empty build folder at commit c42966a,
12 threads), and is not edited by hand. The script fails when a pin is not on
the edge that the floorplan of the specification gives its group:

==========================  =====  ================================
Pins                        Edge   Place on the edge
==========================  =====  ================================
``obs_*``                   west   upper half
``rxi_*``                   west   lower half
``rxo_*``                   east   from 1/4 to 3/4 of the height
``h*``                      south
``rst_n``                   south
``scan_*``                  south
``clk_a``                   north  within 5% of the middle
``clk_b``                   north  within 5% of the middle
``clk_sel``                 north  within 5% of the middle
==========================  =====  ================================

Every bus keeps its bit order along its edge.

==================  =========  =====  =====  ========  ========
Pin                 Direction  Edge   Layer  x (um)    y (um)
==================  =========  =====  =====  ========  ========
``hclk``            input      south  M5       97.452     0.042
``hresetn``         input      south  M5       97.548     0.042
``hsel``            input      south  M5       97.644     0.042
``haddr[0]``        input      south  M5       97.740     0.042
``haddr[1]``        input      south  M5       97.836     0.042
``haddr[2]``        input      south  M5       97.932     0.042
``haddr[3]``        input      south  M5       98.028     0.042
``haddr[4]``        input      south  M5       98.124     0.042
``haddr[5]``        input      south  M5       98.220     0.042
``haddr[6]``        input      south  M5       98.316     0.042
``haddr[7]``        input      south  M5       98.412     0.042
``haddr[8]``        input      south  M5       98.508     0.042
``haddr[9]``        input      south  M5       98.604     0.042
``haddr[10]``       input      south  M5       98.700     0.042
``haddr[11]``       input      south  M5       98.796     0.042
``haddr[12]``       input      south  M5       98.892     0.042
``htrans[0]``       input      south  M5       98.988     0.042
``htrans[1]``       input      south  M5       99.084     0.042
``hwrite``          input      south  M5       99.180     0.042
``hsize[0]``        input      south  M5       99.276     0.042
``hsize[1]``        input      south  M5       99.372     0.042
``hsize[2]``        input      south  M5       99.468     0.042
``hready``          input      south  M5       99.564     0.042
``hwdata[0]``       input      south  M5       99.660     0.042
``hwdata[1]``       input      south  M5       99.756     0.042
``hwdata[2]``       input      south  M5       99.852     0.042
``hwdata[3]``       input      south  M5       99.948     0.042
``hwdata[4]``       input      south  M5      100.044     0.042
``hwdata[5]``       input      south  M5      100.140     0.042
``hwdata[6]``       input      south  M5      100.236     0.042
``hwdata[7]``       input      south  M5      100.332     0.042
``hwdata[8]``       input      south  M5      100.428     0.042
``hwdata[9]``       input      south  M5      100.524     0.042
``hwdata[10]``      input      south  M5      100.620     0.042
``hwdata[11]``      input      south  M5      100.716     0.042
``hwdata[12]``      input      south  M5      100.812     0.042
``hwdata[13]``      input      south  M5      100.908     0.042
``hwdata[14]``      input      south  M5      101.004     0.042
``hwdata[15]``      input      south  M5      101.100     0.042
``hwdata[16]``      input      south  M5      101.196     0.042
``hwdata[17]``      input      south  M5      101.292     0.042
``hwdata[18]``      input      south  M5      101.388     0.042
``hwdata[19]``      input      south  M5      101.484     0.042
``hwdata[20]``      input      south  M5      101.580     0.042
``hwdata[21]``      input      south  M5      101.676     0.042
``hwdata[22]``      input      south  M5      101.772     0.042
``hwdata[23]``      input      south  M5      101.868     0.042
``hwdata[24]``      input      south  M5      101.964     0.042
``hwdata[25]``      input      south  M5      102.060     0.042
``hwdata[26]``      input      south  M5      102.156     0.042
``hwdata[27]``      input      south  M5      102.252     0.042
``hwdata[28]``      input      south  M5      102.348     0.042
``hwdata[29]``      input      south  M5      102.444     0.042
``hwdata[30]``      input      south  M5      102.540     0.042
``hwdata[31]``      input      south  M5      102.636     0.042
``hrdata[0]``       output     south  M5      102.732     0.042
``hrdata[1]``       output     south  M5      102.828     0.042
``hrdata[2]``       output     south  M5      102.924     0.042
``hrdata[3]``       output     south  M5      103.020     0.042
``hrdata[4]``       output     south  M5      103.116     0.042
``hrdata[5]``       output     south  M5      103.212     0.042
``hrdata[6]``       output     south  M5      103.308     0.042
``hrdata[7]``       output     south  M5      103.404     0.042
``hrdata[8]``       output     south  M5      103.500     0.042
``hrdata[9]``       output     south  M5      103.596     0.042
``hrdata[10]``      output     south  M5      103.692     0.042
``hrdata[11]``      output     south  M5      103.788     0.042
``hrdata[12]``      output     south  M5      103.884     0.042
``hrdata[13]``      output     south  M5      103.980     0.042
``hrdata[14]``      output     south  M5      104.076     0.042
``hrdata[15]``      output     south  M5      104.172     0.042
``hrdata[16]``      output     south  M5      104.268     0.042
``hrdata[17]``      output     south  M5      104.364     0.042
``hrdata[18]``      output     south  M5      104.460     0.042
``hrdata[19]``      output     south  M5      104.556     0.042
``hrdata[20]``      output     south  M5      104.652     0.042
``hrdata[21]``      output     south  M5      104.748     0.042
``hrdata[22]``      output     south  M5      104.844     0.042
``hrdata[23]``      output     south  M5      104.940     0.042
``hrdata[24]``      output     south  M5      105.036     0.042
``hrdata[25]``      output     south  M5      105.132     0.042
``hrdata[26]``      output     south  M5      105.228     0.042
``hrdata[27]``      output     south  M5      105.324     0.042
``hrdata[28]``      output     south  M5      105.420     0.042
``hrdata[29]``      output     south  M5      105.516     0.042
``hrdata[30]``      output     south  M5      105.612     0.042
``hrdata[31]``      output     south  M5      105.708     0.042
``hreadyout``       output     south  M5      105.804     0.042
``hresp``           output     south  M5      105.900     0.042
``rst_n``           input      south  M5      105.996     0.042
``scan_clk``        input      south  M5      115.116     0.042
``scan_en``         input      south  M5      115.212     0.042
``scan_mode``       input      south  M5      115.308     0.042
``scan_in[0]``      input      south  M5      115.404     0.042
``scan_in[1]``      input      south  M5      115.500     0.042
``scan_in[2]``      input      south  M5      115.596     0.042
``scan_in[3]``      input      south  M5      115.692     0.042
``scan_in[4]``      input      south  M5      115.788     0.042
``scan_in[5]``      input      south  M5      115.884     0.042
``scan_in[6]``      input      south  M5      115.980     0.042
``scan_in[7]``      input      south  M5      116.076     0.042
``scan_in[8]``      input      south  M5      116.172     0.042
``scan_in[9]``      input      south  M5      116.268     0.042
``scan_in[10]``     input      south  M5      116.364     0.042
``scan_in[11]``     input      south  M5      116.460     0.042
``scan_in[12]``     input      south  M5      116.556     0.042
``scan_in[13]``     input      south  M5      116.652     0.042
``scan_in[14]``     input      south  M5      116.748     0.042
``scan_in[15]``     input      south  M5      116.844     0.042
``scan_out[0]``     output     south  M5      116.940     0.042
``scan_out[1]``     output     south  M5      117.036     0.042
``scan_out[2]``     output     south  M5      117.132     0.042
``scan_out[3]``     output     south  M5      117.228     0.042
``scan_out[4]``     output     south  M5      117.324     0.042
``scan_out[5]``     output     south  M5      117.420     0.042
``scan_out[6]``     output     south  M5      117.516     0.042
``scan_out[7]``     output     south  M5      117.612     0.042
``scan_out[8]``     output     south  M5      117.708     0.042
``scan_out[9]``     output     south  M5      117.804     0.042
``scan_out[10]``    output     south  M5      117.900     0.042
``scan_out[11]``    output     south  M5      117.996     0.042
``scan_out[12]``    output     south  M5      118.092     0.042
``scan_out[13]``    output     south  M5      118.188     0.042
``scan_out[14]``    output     south  M5      118.284     0.042
``scan_out[15]``    output     south  M5      118.380     0.042
``rxo_tdata[0]``    output     east   M4      196.680    82.860
``rxo_tdata[1]``    output     east   M4      196.680    82.956
``rxo_tdata[2]``    output     east   M4      196.680    83.052
``rxo_tdata[3]``    output     east   M4      196.680    83.148
``rxo_tdata[4]``    output     east   M4      196.680    83.244
``rxo_tdata[5]``    output     east   M4      196.680    83.340
``rxo_tdata[6]``    output     east   M4      196.680    83.436
``rxo_tdata[7]``    output     east   M4      196.680    83.532
``rxo_tdata[8]``    output     east   M4      196.680    83.628
``rxo_tdata[9]``    output     east   M4      196.680    83.724
``rxo_tdata[10]``   output     east   M4      196.680    83.820
``rxo_tdata[11]``   output     east   M4      196.680    83.916
``rxo_tdata[12]``   output     east   M4      196.680    84.012
``rxo_tdata[13]``   output     east   M4      196.680    84.108
``rxo_tdata[14]``   output     east   M4      196.680    84.204
``rxo_tdata[15]``   output     east   M4      196.680    84.300
``rxo_tdata[16]``   output     east   M4      196.680    84.396
``rxo_tdata[17]``   output     east   M4      196.680    84.492
``rxo_tdata[18]``   output     east   M4      196.680    84.588
``rxo_tdata[19]``   output     east   M4      196.680    84.684
``rxo_tdata[20]``   output     east   M4      196.680    84.780
``rxo_tdata[21]``   output     east   M4      196.680    84.876
``rxo_tdata[22]``   output     east   M4      196.680    84.972
``rxo_tdata[23]``   output     east   M4      196.680    85.068
``rxo_tdata[24]``   output     east   M4      196.680    85.164
``rxo_tdata[25]``   output     east   M4      196.680    85.260
``rxo_tdata[26]``   output     east   M4      196.680    85.356
``rxo_tdata[27]``   output     east   M4      196.680    85.452
``rxo_tdata[28]``   output     east   M4      196.680    85.548
``rxo_tdata[29]``   output     east   M4      196.680    85.644
``rxo_tdata[30]``   output     east   M4      196.680    85.740
``rxo_tdata[31]``   output     east   M4      196.680    85.836
``rxo_tvalid``      output     east   M4      196.680    85.932
``rxo_tready``      input      east   M4      196.680    86.028
``clk_sel``         input      north  M5      101.964   164.658
``clk_b``           input      north  M5       99.564   164.658
``clk_a``           input      north  M5       97.164   164.658
``obs_tready``      output     west   M4        0.042    89.004
``obs_tvalid``      input      west   M4        0.042    88.908
``obs_tdata[31]``   input      west   M4        0.042    88.812
``obs_tdata[30]``   input      west   M4        0.042    88.716
``obs_tdata[29]``   input      west   M4        0.042    88.620
``obs_tdata[28]``   input      west   M4        0.042    88.524
``obs_tdata[27]``   input      west   M4        0.042    88.428
``obs_tdata[26]``   input      west   M4        0.042    88.332
``obs_tdata[25]``   input      west   M4        0.042    88.236
``obs_tdata[24]``   input      west   M4        0.042    88.140
``obs_tdata[23]``   input      west   M4        0.042    88.044
``obs_tdata[22]``   input      west   M4        0.042    87.948
``obs_tdata[21]``   input      west   M4        0.042    87.852
``obs_tdata[20]``   input      west   M4        0.042    87.756
``obs_tdata[19]``   input      west   M4        0.042    87.660
``obs_tdata[18]``   input      west   M4        0.042    87.564
``obs_tdata[17]``   input      west   M4        0.042    87.468
``obs_tdata[16]``   input      west   M4        0.042    87.372
``obs_tdata[15]``   input      west   M4        0.042    87.276
``obs_tdata[14]``   input      west   M4        0.042    87.180
``obs_tdata[13]``   input      west   M4        0.042    87.084
``obs_tdata[12]``   input      west   M4        0.042    86.988
``obs_tdata[11]``   input      west   M4        0.042    86.892
``obs_tdata[10]``   input      west   M4        0.042    86.796
``obs_tdata[9]``    input      west   M4        0.042    86.700
``obs_tdata[8]``    input      west   M4        0.042    86.604
``obs_tdata[7]``    input      west   M4        0.042    86.508
``obs_tdata[6]``    input      west   M4        0.042    86.412
``obs_tdata[5]``    input      west   M4        0.042    86.316
``obs_tdata[4]``    input      west   M4        0.042    86.220
``obs_tdata[3]``    input      west   M4        0.042    86.124
``obs_tdata[2]``    input      west   M4        0.042    86.028
``obs_tdata[1]``    input      west   M4        0.042    85.932
``obs_tdata[0]``    input      west   M4        0.042    85.836
``rxi_tready``      output     west   M4        0.042    82.284
``rxi_tvalid``      input      west   M4        0.042    82.188
``rxi_tdata[31]``   input      west   M4        0.042    82.092
``rxi_tdata[30]``   input      west   M4        0.042    81.996
``rxi_tdata[29]``   input      west   M4        0.042    81.900
``rxi_tdata[28]``   input      west   M4        0.042    81.804
``rxi_tdata[27]``   input      west   M4        0.042    81.708
``rxi_tdata[26]``   input      west   M4        0.042    81.612
``rxi_tdata[25]``   input      west   M4        0.042    81.516
``rxi_tdata[24]``   input      west   M4        0.042    81.420
``rxi_tdata[23]``   input      west   M4        0.042    81.324
``rxi_tdata[22]``   input      west   M4        0.042    81.228
``rxi_tdata[21]``   input      west   M4        0.042    81.132
``rxi_tdata[20]``   input      west   M4        0.042    81.036
``rxi_tdata[19]``   input      west   M4        0.042    80.940
``rxi_tdata[18]``   input      west   M4        0.042    80.844
``rxi_tdata[17]``   input      west   M4        0.042    80.748
``rxi_tdata[16]``   input      west   M4        0.042    80.652
``rxi_tdata[15]``   input      west   M4        0.042    80.556
``rxi_tdata[14]``   input      west   M4        0.042    80.460
``rxi_tdata[13]``   input      west   M4        0.042    80.364
``rxi_tdata[12]``   input      west   M4        0.042    80.268
``rxi_tdata[11]``   input      west   M4        0.042    80.172
``rxi_tdata[10]``   input      west   M4        0.042    80.076
``rxi_tdata[9]``    input      west   M4        0.042    79.980
``rxi_tdata[8]``    input      west   M4        0.042    79.884
``rxi_tdata[7]``    input      west   M4        0.042    79.788
``rxi_tdata[6]``    input      west   M4        0.042    79.692
``rxi_tdata[5]``    input      west   M4        0.042    79.596
``rxi_tdata[4]``    input      west   M4        0.042    79.500
``rxi_tdata[3]``    input      west   M4        0.042    79.404
``rxi_tdata[2]``    input      west   M4        0.042    79.308
``rxi_tdata[1]``    input      west   M4        0.042    79.212
``rxi_tdata[0]``    input      west   M4        0.042    79.116
==================  =========  =====  =====  ========  ========

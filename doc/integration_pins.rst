.. Written by scripts/pin_tables.tcl from the final database of commit 1194184. Do not edit.

Pins
----

The tables below are read from the final database of commit 1194184. Positions are the pin's
centre in um from the die's south-west corner, along the west and east edges from the south and along
the south edge from the west. Each pin is a rectangle on the die edge, and the LEF abstract gives its
exact shape. The north edge has no pins.

By edge and group:

=====  =======================================  ====  ======  =========  =======
edge   ports                                    pins  layers  from (um)  to (um)
=====  =======================================  ====  ======  =========  =======
west   ``ahb_hwdata``                           32    M4      43.020     51.468
west   AHB control, ``irq``                     11    M4      43.404     49.356
west   ``ahb_haddr``                            12    M4      43.788     50.220
west   ``ahb_hclk``, ``ahb_hresetn``            2     M4      44.172     49.260
west   ``ahb_hrdata``                           32    M4      44.364     51.372
west   ``clk``, ``rst_n``                       2     M4, M6  57.488     57.516
west   ``bs_data``                              128   M4, M6  57.612     67.116
west   ``bs_valid``, ``bs_ready``, ``bs_last``  3     M6      61.968     63.376
east   ``cg_data``                              256   M4, M6  53.392     78.864
east   ``se_data``                              64    M4      59.916     71.436
east   ``cg_valid``, ``cg_ready``               2     M4      61.548     67.596
east   ``se_valid``, ``se_ready``               2     M4      69.036     70.572
south  ``scan_in``                              16    M5      2.220      3.660
south  ``scan_out``                             16    M7      92.688     94.736
south  ``test_mode``                            1     M7      93.712     93.712
south  ``scan_en``                              1     M7      94.864     94.864
=====  =======================================  ====  ======  =========  =======

West edge
~~~~~~~~~

=====  ==================  =========  =====  =============
order  pin                 direction  layer  position (um)
=====  ==================  =========  =====  =============
1      ``ahb_hwdata[31]``  input      M4     43.020
2      ``ahb_hwdata[30]``  input      M4     43.116
3      ``ahb_hwdata[29]``  input      M4     43.212
4      ``ahb_hwdata[15]``  input      M4     43.308
5      ``ahb_htrans[0]``   input      M4     43.404
6      ``ahb_hsize[2]``    input      M4     43.500
7      ``ahb_hsize[1]``    input      M4     43.596
8      ``ahb_hsize[0]``    input      M4     43.692
9      ``ahb_haddr[1]``    input      M4     43.788
10     ``ahb_haddr[0]``    input      M4     43.884
11     ``ahb_haddr[10]``   input      M4     43.980
12     ``ahb_hwdata[27]``  input      M4     44.076
13     ``ahb_hclk``        input      M4     44.172
14     ``ahb_hwdata[6]``   input      M4     44.268
15     ``ahb_hrdata[4]``   output     M4     44.364
16     ``ahb_hrdata[10]``  output     M4     44.460
17     ``ahb_hwdata[5]``   input      M4     44.556
18     ``ahb_hwdata[25]``  input      M4     44.652
19     ``ahb_hwdata[13]``  input      M4     44.748
20     ``ahb_hrdata[27]``  output     M4     44.844
21     ``ahb_hrdata[22]``  output     M4     44.940
22     ``ahb_hrdata[19]``  output     M4     45.036
23     ``ahb_hrdata[14]``  output     M4     45.132
24     ``ahb_haddr[4]``    input      M4     45.228
25     ``ahb_haddr[7]``    input      M4     45.324
26     ``ahb_haddr[3]``    input      M4     45.420
27     ``irq``             output     M4     45.516
28     ``ahb_hwdata[19]``  input      M4     45.612
29     ``ahb_hwdata[2]``   input      M4     45.708
30     ``ahb_hwdata[12]``  input      M4     45.804
31     ``ahb_hwdata[21]``  input      M4     45.900
32     ``ahb_hwdata[18]``  input      M4     45.996
33     ``ahb_hrdata[6]``   output     M4     46.092
34     ``ahb_hwdata[0]``   input      M4     46.188
35     ``ahb_hresp``       output     M4     46.284
36     ``ahb_hready``      input      M4     46.380
37     ``ahb_hrdata[7]``   output     M4     46.476
38     ``ahb_haddr[9]``    input      M4     46.572
39     ``ahb_hrdata[30]``  output     M4     46.668
40     ``ahb_hrdata[28]``  output     M4     46.764
41     ``ahb_hrdata[25]``  output     M4     46.860
42     ``ahb_hwdata[9]``   input      M4     46.956
43     ``ahb_hrdata[1]``   output     M4     47.052
44     ``ahb_hrdata[17]``  output     M4     47.148
45     ``ahb_hwdata[26]``  input      M4     47.244
46     ``ahb_hrdata[11]``  output     M4     47.340
47     ``ahb_hrdata[9]``   output     M4     47.436
48     ``ahb_hwdata[16]``  input      M4     47.532
49     ``ahb_hsel``        input      M4     47.628
50     ``ahb_haddr[11]``   input      M4     47.724
51     ``ahb_hwrite``      input      M4     47.820
52     ``ahb_hwdata[8]``   input      M4     47.916
53     ``ahb_haddr[8]``    input      M4     48.012
54     ``ahb_hwdata[4]``   input      M4     48.108
55     ``ahb_hrdata[2]``   output     M4     48.204
56     ``ahb_haddr[2]``    input      M4     48.300
57     ``ahb_hrdata[24]``  output     M4     48.396
58     ``ahb_hwdata[23]``  input      M4     48.492
59     ``ahb_htrans[1]``   input      M4     48.588
60     ``ahb_hwdata[1]``   input      M4     48.684
61     ``ahb_hrdata[13]``  output     M4     48.780
62     ``ahb_hrdata[29]``  output     M4     48.876
63     ``ahb_hrdata[0]``   output     M4     48.972
64     ``ahb_hwdata[11]``  input      M4     49.068
65     ``ahb_hrdata[20]``  output     M4     49.164
66     ``ahb_hresetn``     input      M4     49.260
67     ``ahb_hreadyout``   output     M4     49.356
68     ``ahb_hwdata[22]``  input      M4     49.452
69     ``ahb_hrdata[8]``   output     M4     49.548
70     ``ahb_haddr[6]``    input      M4     49.644
71     ``ahb_hwdata[17]``  input      M4     49.740
72     ``ahb_hrdata[31]``  output     M4     49.836
73     ``ahb_hrdata[18]``  output     M4     49.932
74     ``ahb_hrdata[5]``   output     M4     50.028
75     ``ahb_hrdata[26]``  output     M4     50.124
76     ``ahb_haddr[5]``    input      M4     50.220
77     ``ahb_hwdata[7]``   input      M4     50.316
78     ``ahb_hwdata[24]``  input      M4     50.412
79     ``ahb_hrdata[16]``  output     M4     50.508
80     ``ahb_hwdata[3]``   input      M4     50.604
81     ``ahb_hrdata[15]``  output     M4     50.700
82     ``ahb_hwdata[10]``  input      M4     50.796
83     ``ahb_hrdata[23]``  output     M4     50.892
84     ``ahb_hwdata[14]``  input      M4     50.988
85     ``ahb_hrdata[21]``  output     M4     51.084
86     ``ahb_hwdata[28]``  input      M4     51.180
87     ``ahb_hrdata[3]``   output     M4     51.276
88     ``ahb_hrdata[12]``  output     M4     51.372
89     ``ahb_hwdata[20]``  input      M4     51.468
90     ``rst_n``           input      M6     57.488
91     ``clk``             input      M4     57.516
92     ``bs_data[74]``     input      M4     57.612
93     ``bs_data[73]``     input      M4     57.708
94     ``bs_data[72]``     input      M4     57.804
95     ``bs_data[71]``     input      M4     57.900
96     ``bs_data[70]``     input      M4     57.996
97     ``bs_data[6]``      input      M4     58.092
98     ``bs_data[69]``     input      M4     58.188
99     ``bs_data[68]``     input      M4     58.284
100    ``bs_data[67]``     input      M4     58.380
101    ``bs_data[66]``     input      M4     58.476
102    ``bs_data[65]``     input      M4     58.572
103    ``bs_data[64]``     input      M4     58.668
104    ``bs_data[63]``     input      M4     58.764
105    ``bs_data[62]``     input      M4     58.860
106    ``bs_data[61]``     input      M4     58.956
107    ``bs_data[60]``     input      M4     59.052
108    ``bs_data[5]``      input      M4     59.148
109    ``bs_data[59]``     input      M4     59.244
110    ``bs_data[58]``     input      M4     59.340
111    ``bs_data[57]``     input      M4     59.436
112    ``bs_data[56]``     input      M4     59.532
113    ``bs_data[55]``     input      M4     59.628
114    ``bs_data[54]``     input      M4     59.724
115    ``bs_data[53]``     input      M4     59.820
116    ``bs_data[52]``     input      M4     59.916
117    ``bs_data[51]``     input      M4     60.012
118    ``bs_data[50]``     input      M4     60.108
119    ``bs_data[4]``      input      M4     60.204
120    ``bs_data[49]``     input      M4     60.300
121    ``bs_data[48]``     input      M4     60.396
122    ``bs_data[47]``     input      M4     60.492
123    ``bs_data[46]``     input      M4     60.588
124    ``bs_data[45]``     input      M4     60.684
125    ``bs_data[44]``     input      M4     60.780
126    ``bs_data[43]``     input      M4     60.876
127    ``bs_data[42]``     input      M4     60.972
128    ``bs_data[41]``     input      M4     61.068
129    ``bs_data[40]``     input      M4     61.164
130    ``bs_data[3]``      input      M4     61.260
131    ``bs_data[39]``     input      M4     61.356
132    ``bs_data[38]``     input      M4     61.452
133    ``bs_data[37]``     input      M4     61.548
134    ``bs_data[89]``     input      M6     61.584
135    ``bs_data[36]``     input      M4     61.644
136    ``bs_data[78]``     input      M6     61.712
137    ``bs_data[35]``     input      M4     61.740
138    ``bs_data[34]``     input      M4     61.836
139    ``bs_data[85]``     input      M6     61.840
140    ``bs_data[33]``     input      M4     61.932
141    ``bs_last``         input      M6     61.968
142    ``bs_data[32]``     input      M4     62.028
143    ``bs_data[92]``     input      M6     62.096
144    ``bs_data[31]``     input      M4     62.124
145    ``bs_data[30]``     input      M4     62.220
146    ``bs_data[82]``     input      M6     62.224
147    ``bs_data[2]``      input      M4     62.316
148    ``bs_data[80]``     input      M6     62.352
149    ``bs_data[29]``     input      M4     62.412
150    ``bs_data[76]``     input      M6     62.480
151    ``bs_data[28]``     input      M4     62.508
152    ``bs_data[27]``     input      M4     62.604
153    ``bs_data[9]``      input      M6     62.608
154    ``bs_data[26]``     input      M4     62.700
155    ``bs_data[96]``     input      M6     62.736
156    ``bs_data[25]``     input      M4     62.796
157    ``bs_data[87]``     input      M6     62.864
158    ``bs_data[24]``     input      M4     62.892
159    ``bs_data[23]``     input      M4     62.988
160    ``bs_ready``        output     M6     62.992
161    ``bs_data[22]``     input      M4     63.084
162    ``bs_data[93]``     input      M6     63.120
163    ``bs_data[21]``     input      M4     63.180
164    ``bs_data[81]``     input      M6     63.248
165    ``bs_data[20]``     input      M4     63.276
166    ``bs_data[1]``      input      M4     63.372
167    ``bs_valid``        input      M6     63.376
168    ``bs_data[19]``     input      M4     63.468
169    ``bs_data[94]``     input      M6     63.504
170    ``bs_data[18]``     input      M4     63.564
171    ``bs_data[77]``     input      M6     63.632
172    ``bs_data[17]``     input      M4     63.660
173    ``bs_data[16]``     input      M4     63.756
174    ``bs_data[79]``     input      M6     63.760
175    ``bs_data[15]``     input      M4     63.852
176    ``bs_data[7]``      input      M6     63.888
177    ``bs_data[14]``     input      M4     63.948
178    ``bs_data[91]``     input      M6     64.016
179    ``bs_data[13]``     input      M4     64.044
180    ``bs_data[12]``     input      M4     64.140
181    ``bs_data[8]``      input      M6     64.144
182    ``bs_data[127]``    input      M4     64.236
183    ``bs_data[83]``     input      M6     64.272
184    ``bs_data[126]``    input      M4     64.332
185    ``bs_data[84]``     input      M6     64.400
186    ``bs_data[125]``    input      M4     64.428
187    ``bs_data[124]``    input      M4     64.524
188    ``bs_data[86]``     input      M6     64.528
189    ``bs_data[123]``    input      M4     64.620
190    ``bs_data[90]``     input      M6     64.656
191    ``bs_data[122]``    input      M4     64.716
192    ``bs_data[88]``     input      M6     64.784
193    ``bs_data[121]``    input      M4     64.812
194    ``bs_data[120]``    input      M4     64.908
195    ``bs_data[97]``     input      M6     64.912
196    ``bs_data[11]``     input      M4     65.004
197    ``bs_data[99]``     input      M6     65.040
198    ``bs_data[119]``    input      M4     65.100
199    ``bs_data[95]``     input      M6     65.168
200    ``bs_data[118]``    input      M4     65.196
201    ``bs_data[117]``    input      M4     65.292
202    ``bs_data[98]``     input      M6     65.296
203    ``bs_data[116]``    input      M4     65.388
204    ``bs_data[75]``     input      M6     65.424
205    ``bs_data[115]``    input      M4     65.484
206    ``bs_data[114]``    input      M4     65.580
207    ``bs_data[113]``    input      M4     65.676
208    ``bs_data[112]``    input      M4     65.772
209    ``bs_data[111]``    input      M4     65.868
210    ``bs_data[110]``    input      M4     65.964
211    ``bs_data[10]``     input      M4     66.060
212    ``bs_data[109]``    input      M4     66.156
213    ``bs_data[108]``    input      M4     66.252
214    ``bs_data[107]``    input      M4     66.348
215    ``bs_data[106]``    input      M4     66.444
216    ``bs_data[105]``    input      M4     66.540
217    ``bs_data[104]``    input      M4     66.636
218    ``bs_data[103]``    input      M4     66.732
219    ``bs_data[102]``    input      M4     66.828
220    ``bs_data[101]``    input      M4     66.924
221    ``bs_data[100]``    input      M4     67.020
222    ``bs_data[0]``      input      M4     67.116
=====  ==================  =========  =====  =============

East edge
~~~~~~~~~

=====  ================  =========  =====  =============
order  pin               direction  layer  position (um)
=====  ================  =========  =====  =============
1      ``cg_data[0]``    output     M6     53.392
2      ``cg_data[100]``  output     M6     53.520
3      ``cg_data[101]``  output     M6     53.648
4      ``cg_data[102]``  output     M6     53.776
5      ``cg_data[103]``  output     M6     53.904
6      ``cg_data[104]``  output     M6     54.032
7      ``cg_data[105]``  output     M6     54.160
8      ``cg_data[106]``  output     M6     54.288
9      ``cg_data[107]``  output     M6     54.416
10     ``cg_data[108]``  output     M6     54.544
11     ``cg_data[109]``  output     M6     54.672
12     ``cg_data[10]``   output     M6     54.800
13     ``cg_data[110]``  output     M6     54.928
14     ``cg_data[111]``  output     M6     55.056
15     ``cg_data[112]``  output     M6     55.184
16     ``cg_data[113]``  output     M6     55.312
17     ``cg_data[114]``  output     M6     55.440
18     ``cg_data[115]``  output     M6     55.568
19     ``cg_data[116]``  output     M6     55.696
20     ``cg_data[117]``  output     M6     55.824
21     ``cg_data[118]``  output     M6     55.952
22     ``cg_data[119]``  output     M6     56.080
23     ``cg_data[11]``   output     M6     56.208
24     ``cg_data[120]``  output     M6     56.336
25     ``cg_data[121]``  output     M6     56.464
26     ``cg_data[122]``  output     M6     56.592
27     ``cg_data[123]``  output     M6     56.720
28     ``cg_data[124]``  output     M6     56.848
29     ``cg_data[125]``  output     M6     56.976
30     ``cg_data[126]``  output     M6     57.104
31     ``cg_data[127]``  output     M6     57.232
32     ``cg_data[128]``  output     M6     57.360
33     ``cg_data[129]``  output     M6     57.488
34     ``cg_data[12]``   output     M6     57.616
35     ``cg_data[130]``  output     M6     57.744
36     ``cg_data[131]``  output     M6     57.872
37     ``cg_data[132]``  output     M6     58.000
38     ``cg_data[133]``  output     M6     58.128
39     ``cg_data[134]``  output     M6     58.256
40     ``cg_data[135]``  output     M6     58.384
41     ``cg_data[136]``  output     M6     58.512
42     ``cg_data[137]``  output     M6     58.640
43     ``cg_data[138]``  output     M6     58.768
44     ``cg_data[139]``  output     M6     58.896
45     ``cg_data[13]``   output     M6     59.024
46     ``cg_data[140]``  output     M6     59.152
47     ``cg_data[141]``  output     M6     59.280
48     ``cg_data[142]``  output     M6     59.408
49     ``cg_data[143]``  output     M6     59.536
50     ``cg_data[144]``  output     M6     59.664
51     ``cg_data[145]``  output     M6     59.792
52     ``cg_data[99]``   output     M4     59.820
53     ``se_data[50]``   output     M4     59.916
54     ``cg_data[146]``  output     M6     59.920
55     ``se_data[62]``   output     M4     60.012
56     ``cg_data[147]``  output     M6     60.048
57     ``se_data[55]``   output     M4     60.108
58     ``cg_data[148]``  output     M6     60.176
59     ``se_data[48]``   output     M4     60.204
60     ``se_data[29]``   output     M4     60.300
61     ``cg_data[149]``  output     M6     60.304
62     ``cg_data[97]``   output     M4     60.396
63     ``cg_data[14]``   output     M6     60.432
64     ``se_data[22]``   output     M4     60.492
65     ``cg_data[150]``  output     M6     60.560
66     ``se_data[44]``   output     M4     60.588
67     ``se_data[15]``   output     M4     60.684
68     ``cg_data[151]``  output     M6     60.688
69     ``se_data[37]``   output     M4     60.780
70     ``cg_data[152]``  output     M6     60.816
71     ``se_data[17]``   output     M4     60.876
72     ``cg_data[153]``  output     M6     60.944
73     ``se_data[47]``   output     M4     60.972
74     ``se_data[51]``   output     M4     61.068
75     ``cg_data[154]``  output     M6     61.072
76     ``se_data[10]``   output     M4     61.164
77     ``cg_data[155]``  output     M6     61.200
78     ``cg_data[93]``   output     M4     61.260
79     ``cg_data[156]``  output     M6     61.328
80     ``cg_data[77]``   output     M4     61.356
81     ``se_data[19]``   output     M4     61.452
82     ``cg_data[157]``  output     M6     61.456
83     ``cg_ready``      input      M4     61.548
84     ``cg_data[158]``  output     M6     61.584
85     ``cg_data[73]``   output     M4     61.644
86     ``cg_data[159]``  output     M6     61.712
87     ``se_data[36]``   output     M4     61.740
88     ``se_data[14]``   output     M4     61.836
89     ``cg_data[15]``   output     M6     61.840
90     ``se_data[24]``   output     M4     61.932
91     ``cg_data[160]``  output     M6     61.968
92     ``se_data[3]``    output     M4     62.028
93     ``cg_data[161]``  output     M6     62.096
94     ``cg_data[67]``   output     M4     62.124
95     ``cg_data[92]``   output     M4     62.220
96     ``cg_data[162]``  output     M6     62.224
97     ``se_data[20]``   output     M4     62.316
98     ``cg_data[163]``  output     M6     62.352
99     ``se_data[0]``    output     M4     62.412
100    ``cg_data[164]``  output     M6     62.480
101    ``cg_data[62]``   output     M4     62.508
102    ``cg_data[96]``   output     M4     62.604
103    ``cg_data[165]``  output     M6     62.608
104    ``se_data[11]``   output     M4     62.700
105    ``cg_data[166]``  output     M6     62.736
106    ``cg_data[59]``   output     M4     62.796
107    ``cg_data[167]``  output     M6     62.864
108    ``cg_data[88]``   output     M4     62.892
109    ``se_data[2]``    output     M4     62.988
110    ``cg_data[168]``  output     M6     62.992
111    ``cg_data[55]``   output     M4     63.084
112    ``cg_data[169]``  output     M6     63.120
113    ``cg_data[53]``   output     M4     63.180
114    ``cg_data[16]``   output     M6     63.248
115    ``cg_data[8]``    output     M4     63.276
116    ``se_data[43]``   output     M4     63.372
117    ``cg_data[170]``  output     M6     63.376
118    ``se_data[59]``   output     M4     63.468
119    ``cg_data[171]``  output     M6     63.504
120    ``se_data[61]``   output     M4     63.564
121    ``cg_data[172]``  output     M6     63.632
122    ``se_data[57]``   output     M4     63.660
123    ``se_data[35]``   output     M4     63.756
124    ``cg_data[173]``  output     M6     63.760
125    ``cg_data[82]``   output     M4     63.852
126    ``cg_data[174]``  output     M6     63.888
127    ``se_data[33]``   output     M4     63.948
128    ``cg_data[175]``  output     M6     64.016
129    ``se_data[21]``   output     M4     64.044
130    ``cg_data[84]``   output     M4     64.140
131    ``cg_data[176]``  output     M6     64.144
132    ``se_data[7]``    output     M4     64.236
133    ``cg_data[177]``  output     M6     64.272
134    ``cg_data[50]``   output     M4     64.332
135    ``cg_data[178]``  output     M6     64.400
136    ``cg_data[54]``   output     M4     64.428
137    ``cg_data[58]``   output     M4     64.524
138    ``cg_data[179]``  output     M6     64.528
139    ``cg_data[61]``   output     M4     64.620
140    ``cg_data[17]``   output     M6     64.656
141    ``cg_data[64]``   output     M4     64.716
142    ``cg_data[180]``  output     M6     64.784
143    ``se_data[46]``   output     M4     64.812
144    ``cg_data[71]``   output     M4     64.908
145    ``cg_data[181]``  output     M6     64.912
146    ``cg_data[75]``   output     M4     65.004
147    ``cg_data[182]``  output     M6     65.040
148    ``cg_data[78]``   output     M4     65.100
149    ``cg_data[183]``  output     M6     65.168
150    ``cg_data[81]``   output     M4     65.196
151    ``cg_data[85]``   output     M4     65.292
152    ``cg_data[184]``  output     M6     65.296
153    ``se_data[30]``   output     M4     65.388
154    ``cg_data[185]``  output     M6     65.424
155    ``se_data[8]``    output     M4     65.484
156    ``cg_data[186]``  output     M6     65.552
157    ``cg_data[70]``   output     M4     65.580
158    ``se_data[41]``   output     M4     65.676
159    ``cg_data[187]``  output     M6     65.680
160    ``se_data[13]``   output     M4     65.772
161    ``cg_data[188]``  output     M6     65.808
162    ``se_data[49]``   output     M4     65.868
163    ``cg_data[189]``  output     M6     65.936
164    ``cg_data[91]``   output     M4     65.964
165    ``se_data[56]``   output     M4     66.060
166    ``cg_data[18]``   output     M6     66.064
167    ``se_data[5]``    output     M4     66.156
168    ``cg_data[190]``  output     M6     66.192
169    ``se_data[63]``   output     M4     66.252
170    ``cg_data[191]``  output     M6     66.320
171    ``se_data[9]``    output     M4     66.348
172    ``cg_data[51]``   output     M4     66.444
173    ``cg_data[192]``  output     M6     66.448
174    ``se_data[25]``   output     M4     66.540
175    ``cg_data[193]``  output     M6     66.576
176    ``cg_data[60]``   output     M4     66.636
177    ``cg_data[194]``  output     M6     66.704
178    ``cg_data[65]``   output     M4     66.732
179    ``cg_data[6]``    output     M4     66.828
180    ``cg_data[195]``  output     M6     66.832
181    ``cg_data[74]``   output     M4     66.924
182    ``cg_data[196]``  output     M6     66.960
183    ``cg_data[79]``   output     M4     67.020
184    ``cg_data[197]``  output     M6     67.088
185    ``cg_data[83]``   output     M4     67.116
186    ``se_data[28]``   output     M4     67.212
187    ``cg_data[198]``  output     M6     67.216
188    ``cg_data[90]``   output     M4     67.308
189    ``cg_data[199]``  output     M6     67.344
190    ``cg_data[68]``   output     M4     67.404
191    ``cg_data[19]``   output     M6     67.472
192    ``cg_data[98]``   output     M4     67.500
193    ``cg_valid``      output     M4     67.596
194    ``cg_data[1]``    output     M6     67.600
195    ``cg_data[80]``   output     M4     67.692
196    ``cg_data[200]``  output     M6     67.728
197    ``se_data[16]``   output     M4     67.788
198    ``cg_data[201]``  output     M6     67.856
199    ``cg_data[89]``   output     M4     67.884
200    ``se_data[23]``   output     M4     67.980
201    ``cg_data[202]``  output     M6     67.984
202    ``se_data[27]``   output     M4     68.076
203    ``cg_data[203]``  output     M6     68.112
204    ``se_data[31]``   output     M4     68.172
205    ``cg_data[204]``  output     M6     68.240
206    ``se_data[39]``   output     M4     68.268
207    ``se_data[42]``   output     M4     68.364
208    ``cg_data[205]``  output     M6     68.368
209    ``se_data[45]``   output     M4     68.460
210    ``cg_data[206]``  output     M6     68.496
211    ``se_data[4]``    output     M4     68.556
212    ``cg_data[207]``  output     M6     68.624
213    ``se_data[54]``   output     M4     68.652
214    ``se_data[58]``   output     M4     68.748
215    ``cg_data[208]``  output     M6     68.752
216    ``se_data[60]``   output     M4     68.844
217    ``cg_data[209]``  output     M6     68.880
218    ``se_data[6]``    output     M4     68.940
219    ``cg_data[20]``   output     M6     69.008
220    ``se_valid``      output     M4     69.036
221    ``cg_data[52]``   output     M4     69.132
222    ``cg_data[210]``  output     M6     69.136
223    ``cg_data[57]``   output     M4     69.228
224    ``cg_data[211]``  output     M6     69.264
225    ``cg_data[63]``   output     M4     69.324
226    ``cg_data[212]``  output     M6     69.392
227    ``cg_data[69]``   output     M4     69.420
228    ``cg_data[72]``   output     M4     69.516
229    ``cg_data[213]``  output     M6     69.520
230    ``cg_data[7]``    output     M4     69.612
231    ``cg_data[214]``  output     M6     69.648
232    ``cg_data[87]``   output     M4     69.708
233    ``cg_data[215]``  output     M6     69.776
234    ``cg_data[94]``   output     M4     69.804
235    ``cg_data[9]``    output     M4     69.900
236    ``cg_data[216]``  output     M6     69.904
237    ``se_data[12]``   output     M4     69.996
238    ``cg_data[217]``  output     M6     70.032
239    ``se_data[1]``    output     M4     70.092
240    ``cg_data[218]``  output     M6     70.160
241    ``se_data[18]``   output     M4     70.188
242    ``se_data[32]``   output     M4     70.284
243    ``cg_data[219]``  output     M6     70.288
244    ``se_data[38]``   output     M4     70.380
245    ``cg_data[21]``   output     M6     70.416
246    ``se_data[52]``   output     M4     70.476
247    ``cg_data[220]``  output     M6     70.544
248    ``se_ready``      input      M4     70.572
249    ``cg_data[56]``   output     M4     70.668
250    ``cg_data[221]``  output     M6     70.672
251    ``cg_data[66]``   output     M4     70.764
252    ``cg_data[222]``  output     M6     70.800
253    ``cg_data[86]``   output     M4     70.860
254    ``cg_data[223]``  output     M6     70.928
255    ``cg_data[95]``   output     M4     70.956
256    ``se_data[26]``   output     M4     71.052
257    ``cg_data[224]``  output     M6     71.056
258    ``se_data[34]``   output     M4     71.148
259    ``cg_data[225]``  output     M6     71.184
260    ``se_data[53]``   output     M4     71.244
261    ``cg_data[226]``  output     M6     71.312
262    ``cg_data[76]``   output     M4     71.340
263    ``se_data[40]``   output     M4     71.436
264    ``cg_data[227]``  output     M6     71.440
265    ``cg_data[5]``    output     M4     71.532
266    ``cg_data[228]``  output     M6     71.568
267    ``cg_data[4]``    output     M4     71.628
268    ``cg_data[229]``  output     M6     71.696
269    ``cg_data[22]``   output     M6     71.824
270    ``cg_data[230]``  output     M6     71.952
271    ``cg_data[231]``  output     M6     72.080
272    ``cg_data[232]``  output     M6     72.208
273    ``cg_data[233]``  output     M6     72.336
274    ``cg_data[234]``  output     M6     72.464
275    ``cg_data[235]``  output     M6     72.592
276    ``cg_data[236]``  output     M6     72.720
277    ``cg_data[237]``  output     M6     72.848
278    ``cg_data[238]``  output     M6     72.976
279    ``cg_data[239]``  output     M6     73.104
280    ``cg_data[23]``   output     M6     73.232
281    ``cg_data[240]``  output     M6     73.360
282    ``cg_data[241]``  output     M6     73.488
283    ``cg_data[242]``  output     M6     73.616
284    ``cg_data[243]``  output     M6     73.744
285    ``cg_data[244]``  output     M6     73.872
286    ``cg_data[245]``  output     M6     74.000
287    ``cg_data[246]``  output     M6     74.128
288    ``cg_data[247]``  output     M6     74.256
289    ``cg_data[248]``  output     M6     74.384
290    ``cg_data[249]``  output     M6     74.512
291    ``cg_data[24]``   output     M6     74.640
292    ``cg_data[250]``  output     M6     74.768
293    ``cg_data[251]``  output     M6     74.896
294    ``cg_data[252]``  output     M6     75.024
295    ``cg_data[253]``  output     M6     75.152
296    ``cg_data[254]``  output     M6     75.280
297    ``cg_data[255]``  output     M6     75.408
298    ``cg_data[25]``   output     M6     75.536
299    ``cg_data[26]``   output     M6     75.664
300    ``cg_data[27]``   output     M6     75.792
301    ``cg_data[28]``   output     M6     75.920
302    ``cg_data[29]``   output     M6     76.048
303    ``cg_data[2]``    output     M6     76.176
304    ``cg_data[30]``   output     M6     76.304
305    ``cg_data[31]``   output     M6     76.432
306    ``cg_data[32]``   output     M6     76.560
307    ``cg_data[33]``   output     M6     76.688
308    ``cg_data[34]``   output     M6     76.816
309    ``cg_data[35]``   output     M6     76.944
310    ``cg_data[36]``   output     M6     77.072
311    ``cg_data[37]``   output     M6     77.200
312    ``cg_data[38]``   output     M6     77.328
313    ``cg_data[39]``   output     M6     77.456
314    ``cg_data[3]``    output     M6     77.584
315    ``cg_data[40]``   output     M6     77.712
316    ``cg_data[41]``   output     M6     77.840
317    ``cg_data[42]``   output     M6     77.968
318    ``cg_data[43]``   output     M6     78.096
319    ``cg_data[44]``   output     M6     78.224
320    ``cg_data[45]``   output     M6     78.352
321    ``cg_data[46]``   output     M6     78.480
322    ``cg_data[47]``   output     M6     78.608
323    ``cg_data[48]``   output     M6     78.736
324    ``cg_data[49]``   output     M6     78.864
=====  ================  =========  =====  =============

South edge
~~~~~~~~~~

=====  ================  =========  =====  =============
order  pin               direction  layer  position (um)
=====  ================  =========  =====  =============
1      ``scan_in[0]``    input      M5     2.220
2      ``scan_in[10]``   input      M5     2.316
3      ``scan_in[11]``   input      M5     2.412
4      ``scan_in[12]``   input      M5     2.508
5      ``scan_in[13]``   input      M5     2.604
6      ``scan_in[14]``   input      M5     2.700
7      ``scan_in[15]``   input      M5     2.796
8      ``scan_in[1]``    input      M5     2.892
9      ``scan_in[2]``    input      M5     2.988
10     ``scan_in[3]``    input      M5     3.084
11     ``scan_in[4]``    input      M5     3.180
12     ``scan_in[5]``    input      M5     3.276
13     ``scan_in[6]``    input      M5     3.372
14     ``scan_in[7]``    input      M5     3.468
15     ``scan_in[8]``    input      M5     3.564
16     ``scan_in[9]``    input      M5     3.660
17     ``scan_out[6]``   output     M7     92.688
18     ``scan_out[3]``   output     M7     92.816
19     ``scan_out[2]``   output     M7     92.944
20     ``scan_out[1]``   output     M7     93.072
21     ``scan_out[14]``  output     M7     93.200
22     ``scan_out[13]``  output     M7     93.328
23     ``scan_out[12]``  output     M7     93.456
24     ``scan_out[5]``   output     M7     93.584
25     ``test_mode``     input      M7     93.712
26     ``scan_out[0]``   output     M7     93.840
27     ``scan_out[11]``  output     M7     93.968
28     ``scan_out[4]``   output     M7     94.096
29     ``scan_out[8]``   output     M7     94.224
30     ``scan_out[10]``  output     M7     94.352
31     ``scan_out[15]``  output     M7     94.480
32     ``scan_out[9]``   output     M7     94.608
33     ``scan_out[7]``   output     M7     94.736
34     ``scan_en``       input      M7     94.864
=====  ================  =========  =====  =============

Supply pins
~~~~~~~~~~~

Each supply pin is a set of vertical straps. Positions are in um.

=======  =====  ======  =====  ======  ================  ================
net      layer  straps  width  pitch   x of centres      y extent
=======  =====  ======  =====  ======  ================  ================
``VSS``  M9     17      1.600  10.800  4.160 to 176.960  2.151 to 124.749
``VDD``  M9     17      1.600  10.800  7.360 to 180.160  2.151 to 124.749
=======  =====  ======  =====  ======  ================  ================

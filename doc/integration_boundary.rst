.. Written by scripts/boundary_table.py from the Liberty views of commit 1194184. Do not edit.

Inputs (ps):

======================================  ============  ========  =======  ========  =======  ========  =======
ports                                   clock pin     SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
======================================  ============  ========  =======  ========  =======  ========  =======
``bs_valid``, ``bs_last``, ``bs_data``  ``clk``       15        213      -7        166      -14       144
``se_ready``, ``cg_ready``              ``clk``       37        177      8         143      -3        124
AHB inputs, ``ahb_hresetn``             ``ahb_hclk``  330       226      215       182      157       155
``scan_in[0]`` to ``scan_in[14]``       ``clk``       -108      208      -89       168      -74       142
``scan_in[15]``                         ``ahb_hclk``  -145      184      -125      155      -109      135
======================================  ============  ========  =======  ========  =======  ========  =======

Outputs (ps):

=========================================================  ============  =========  ===========  =========  ===========  =========  ===========
ports                                                      clock pin     SS latest  SS earliest  TT latest  TT earliest  FF latest  FF earliest
=========================================================  ============  =========  ===========  =========  ===========  =========  ===========
``bs_ready``                                               ``clk``       512        505          374        372          296        296
``se_valid``, ``se_data``                                  ``clk``       481        402          352        297          279        236
``cg_valid``, ``cg_data``                                  ``clk``       477        378          349        280          277        222
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``  ``ahb_hclk``  522        450          384        336          305        269
=========================================================  ============  =========  ===========  =========  ===========  =========  ===========

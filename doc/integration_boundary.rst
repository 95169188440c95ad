.. Written by scripts/boundary_table.py from the Liberty views of commit c8d4b27. Do not edit.

Inputs (ps):

======================================  ============  ========  =======  ========  =======  ========  =======
ports                                   clock pin     SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
======================================  ============  ========  =======  ========  =======  ========  =======
``bs_valid``, ``bs_last``, ``bs_data``  ``clk``       31        166      2         138      -12       124
``se_ready``, ``cg_ready``              ``clk``       57        149      22        123      8         107
AHB inputs, ``ahb_hresetn``             ``ahb_hclk``  511       53       351       47       265       43
``scan_in[0]`` to ``scan_in[14]``       ``clk``       -89       195      -71       152      -61       130
``scan_in[15]``                         ``ahb_hclk``  -30       66       -30       56       -28       50
======================================  ============  ========  =======  ========  =======  ========  =======

Outputs (ps):

=========================================================  ============  =========  ===========  =========  ===========  =========  ===========
ports                                                      clock pin     SS latest  SS earliest  TT latest  TT earliest  FF latest  FF earliest
=========================================================  ============  =========  ===========  =========  ===========  =========  ===========
``bs_ready``                                               ``clk``       427        420          314        313          250        249
``se_valid``, ``se_data``                                  ``clk``       415        349          306        260          243        209
``cg_valid``, ``cg_data``                                  ``clk``       443        347          324        261          256        211
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``  ``ahb_hclk``  379        342          271        248          210        192
=========================================================  ============  =========  ===========  =========  ===========  =========  ===========

# board clocks
FREQUENCY PORT "link_clk_p" 122.88 MHZ;
FREQUENCY PORT "adc_clk_p" 122.88 MHZ;
FREQUENCY PORT "cleaner_clk_p" 122.88 MHZ;

# every load of the test_mode port tied low, so that the bands' rail controls follow their scanned copies in shift
s/(test_mode)/(1'b0)/g

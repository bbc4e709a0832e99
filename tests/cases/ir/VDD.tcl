# Voltage of the drop analysis for the sensor check's failing case
set ::so::volts "0.7"

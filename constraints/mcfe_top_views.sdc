# The top's timing views are written without input drivers, because the model would add the driver's
# delay to every arc and the chiplet would then read hold from the block as better than it is.
set sdc_without_drivers 1
source constraints/mcfe_top.sdc

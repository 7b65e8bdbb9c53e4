# Cells added by placement repair get their supply pins here, since the
# flow itself connects them only in its final report.
global_connect

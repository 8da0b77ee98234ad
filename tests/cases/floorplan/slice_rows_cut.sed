# Rows above 100 um taken out, so that the same cells fill half the core
# input: def
# fails: utilization
/^ROW [^ ]* [^ ]* [0-9]* [1-9][0-9]\{5\} /d

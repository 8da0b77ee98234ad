# Gaps behind the inner columns left open
# input: def
# fails: inner gap blockages
/^BLOCKAGES/,/^END BLOCKAGES/d

# Bank 7 under a name without its index
# input: def
# fails: bank count, bank columns
s/reader\.banks\\\[7\\\]\.memory\.ram/reader.spare.memory.ram/g

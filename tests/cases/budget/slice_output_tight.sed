# Allow the top only 200 ps after each output in func, which every slice's outputs then exceed
s/^  set output_budget 400$/  set output_budget 200/

# Take the reset out of the enables of the slice's clock gates, so that no gate opens for the reset
s/\(\.enable *(\)reset | /\1/

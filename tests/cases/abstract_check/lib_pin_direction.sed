/^    pin("quad_credit") {$/,/direction/s/direction : output;/direction : input;/

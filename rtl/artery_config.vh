// region count of every address decoder, chosen from the first synthesis
localparam REGIONS = 8;

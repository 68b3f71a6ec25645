module check_fill_probe (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [255:0] wd_in
);
  import check_pkg::*;

  string path;
  int partition;
  int unsigned tag;
  int latency;
  int first;

  // the partition index is taken from the instance path, which runs through u_partitionN
  initial begin
    path = $sformatf("%m");
    partition = -1;
    for (int i = 0; i + 11 < path.len(); i++) begin
      if (path.substr(i, i + 10) == "u_partition") begin
        partition = path.getc(i + 11) - "0";
      end
    end
  end

  // a write is taken at the edge that samples ce_in and we_in, and the beat was taken at the port
  // at the edge that ended its cycle 0, so the write is at edge latency of the fill table
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (partition < 0 || partition > 7) begin
        fail($sformatf("data macro write outside a partition: %s", path));
      end else if (!beat_tag(wd_in, tag) || !beat_sent_cycle.exists(tag)) begin
        fail($sformatf("partition %0d: data macro write with data of no fill beat", partition));
      end else begin
        latency = cycle - beat_sent_cycle[tag] + 1;
        first = beat_number[tag] % 2 == 0;
        half_writes[partition]++;
        latency_count[first ? 0 : 1]++;
        if (latency > latency_max[first ? 0 : 1]) begin
          latency_max[first ? 0 : 1] = latency;
        end
        if (latency > latency_limit) begin
          fail($sformatf("partition %0d: beat %0d of line %h written %0d cycles after it was at the l2 port, limit %0d",
            partition, beat_number[tag], beat_line[tag], latency, latency_limit));
        end
      end
    end
  end

endmodule

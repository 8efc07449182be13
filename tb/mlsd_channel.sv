`timescale 1ns/1ps

package mlsd_channel_pkg;

  localparam int SYMBOLS = 40;

  typedef enum int {
    BEAT_NORMAL,
    BEAT_QUIET_END,
    BEAT_QUIET_START,
    BEAT_STEER,
    BEAT_HEAD,
    BEAT_RANDOM_HEAD,
    BEAT_RESIDUAL,
    BEAT_RANDOM_RESIDUAL
  } beat_kind_t;

  localparam int HEAD_SAMPLES = 12;
  localparam int MOTIF_SYMBOLS = 5;
  localparam int RANDOM_RESIDUAL_SYMBOL = 20;

  class mlsd_channel;

    bit [31:0] state;

    // channel in sixteenths: a, noise colour taps and white noise amplitude
    int isi;
    int colour_1;
    int colour_2;
    int noise;

    int last_p;
    int noise_1;
    int noise_2;
    int sent_bits[SYMBOLS];
    int sent_p[SYMBOLS];
    logic [79:0] sent_word;

    // head of the tie beats, whose other samples are zero
    int head[HEAD_SAMPLES];
    int head_span;

    // levels of the residual beats, and the offset of the last sample of each motif
    int motif[MOTIF_SYMBOLS];
    int residual;

    function new(bit [31:0] seed);
      state = seed ^ 32'h9E3779B9;
      if (state == 0)
        state = 32'h1;
      isi = 8;
      colour_1 = 0;
      colour_2 = 0;
      noise = 0;
      last_p = 0;
      noise_1 = 0;
      noise_2 = 0;
      head = '{default: 0};
      head_span = 12;
      motif = '{0, 0, 1, 2, 3};
      residual = -14;
      void'(next());
    endfunction

    // xorshift32, so that both simulators draw the same stimulus
    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int uniform(int low, int high);
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return uniform(0, 99) < percent;
    endfunction

    function void configure(int a_sixteenths, int first, int second, int amplitude);
      isi = a_sixteenths;
      colour_1 = first;
      colour_2 = second;
      noise = amplitude;
    endfunction

    function int noise_sample();
      int white;
      int value;
      white = 0;
      if (noise > 0)
        for (int i = 0; i < 4; i++)
          white += uniform(-noise, noise);
      value = ((colour_1 * noise_1 + colour_2 * noise_2) >>> 4) + white;
      noise_2 = noise_1;
      noise_1 = value;
      return value;
    endfunction

    function logic [279:0] beat(beat_kind_t kind = BEAT_NORMAL);
      logic [279:0] data;
      int bits;
      int g;
      int p;
      int y;
      int path[3];
      int offset;
      if (kind == BEAT_HEAD || kind == BEAT_RANDOM_HEAD)
        return tie_beat(kind);
      if (kind == BEAT_RANDOM_RESIDUAL) begin
        foreach (path[k])
          path[k] = uniform(0, 3);
        offset = uniform(-14, -1);
      end
      for (int i = 0; i < SYMBOLS; i++) begin
        bits = uniform(0, 3);
        g = bits[1] ? (bits[0] ? 2 : 3) : (bits[0] ? 1 : 0);
        p = (g - last_p + 4) % 4;
        if (kind == BEAT_RESIDUAL)
          p = motif[i % MOTIF_SYMBOLS];
        if (kind == BEAT_RANDOM_RESIDUAL && i > RANDOM_RESIDUAL_SYMBOL - 3 && i <= RANDOM_RESIDUAL_SYMBOL)
          p = path[i - RANDOM_RESIDUAL_SYMBOL + 2];
        y = 16 * (16 * p - 24) + isi * (16 * last_p - 24) + noise_sample();
        y = (y + 8) >>> 4;
        if (kind == BEAT_RESIDUAL && i % MOTIF_SYMBOLS == MOTIF_SYMBOLS - 1)
          y += residual;
        if (kind == BEAT_RANDOM_RESIDUAL && i == RANDOM_RESIDUAL_SYMBOL)
          y += offset;
        if (kind == BEAT_STEER) begin
          p = 0;
          y = (16 * -24 + isi * (i == 0 ? 8 : -24) + 8) >>> 4;
        end
        if (kind == BEAT_QUIET_END && i >= SYMBOLS - 4 && i < SYMBOLS - 1) begin
          p = 1;
          y = (16 * -8 + isi * (16 * last_p - 24) + 8) >>> 4;
        end
        if (kind == BEAT_QUIET_END && i == SYMBOLS - 1)
          y = (isi * -8 + 8) >>> 4;
        if (kind == BEAT_QUIET_START && i < 4)
          y = 0;
        if (y > 63)
          y = 63;
        if (y < -64)
          y = -64;
        data[7 * i +: 7] = y[6:0];
        sent_bits[i] = bits;
        sent_p[i] = p;
        g = (p + last_p) % 4;
        sent_word[2 * i +: 2] = {g[1], g[1] ^ g[0]};
        last_p = p;
      end
      return data;
    endfunction

    function logic [279:0] tie_beat(beat_kind_t kind);
      logic [279:0] data;
      int y;
      data = '0;
      for (int i = 0; i < HEAD_SAMPLES; i++) begin
        y = kind == BEAT_RANDOM_HEAD ? uniform(-head_span, head_span) : head[i];
        data[7 * i +: 7] = y[6:0];
      end
      return data;
    endfunction

    function logic [279:0] junk();
      logic [279:0] data;
      bit [31:0] word;
      for (int i = 0; i < 8; i++)
        data[32 * i +: 32] = next();
      word = next();
      data[279:256] = word[23:0];
      return data;
    endfunction

  endclass

endpackage

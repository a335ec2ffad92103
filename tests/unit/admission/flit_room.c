#include <stdio.h>
#include <stdlib.h>
#include <string.h>

enum { RELEASED, REVISION3, ONE_LESS, PARTIAL_CREDIT, RULES };
static const char *rule_names[RULES] = {"released", "revision3", "one_less", "partial_credit"};

enum { EMPTY, ONE, TWO, SECOND };

struct slot {
  int kind;
  int granules;
  int close;
};

struct packer {
  int open;
  int count;
  int fill;
  int age;
  int waiting;
  int idle;
};

static int plan_pushed(int fill, int age, int opening, int granules, int closing, int *fill_after, int *age_after) {
  int position = opening ? 2 : fill;
  int ends = position + granules;
  if (closing) {
    *fill_after = 0;
    *age_after = 0;
    return 1 + (ends >= 8) + (ends >= 16);
  }
  if (ends >= 16) {
    *fill_after = ends & 7;
    *age_after = 0;
    return 2;
  }
  if (ends >= 8) {
    *fill_after = ends & 7;
    *age_after = 0;
    return 1;
  }
  if (!opening && fill != 0 && age) {
    *fill_after = 0;
    *age_after = 0;
    return 1;
  }
  *fill_after = ends & 7;
  *age_after = !opening && fill != 0;
  return 0;
}

/* one clk_core cycle of the packer with egress_advance high and no replay; -1 on a late take */
static int cycle(struct packer *p, int take, int granules, int setting) {
  int pushed;
  int fill = p->fill;
  int age = p->age;
  if (take) {
    int last = p->open && p->count == 7;
    pushed = plan_pushed(p->fill, p->age, !p->open, granules, last, &fill, &age);
    if (p->waiting + pushed > 3) {
      return -1;
    }
    p->count = p->open ? p->count + 1 : 1;
    p->open = !last;
    p->idle = 0;
  } else if (p->open && p->idle >= setting) {
    pushed = 1;
    fill = 0;
    age = 0;
    p->open = 0;
    p->idle = 0;
  } else {
    if (p->fill != 0 && p->age) {
      pushed = 1;
      fill = 0;
      age = 0;
    } else {
      pushed = 0;
      age = p->fill != 0;
    }
    if (!p->open) {
      p->idle = 0;
    } else if (p->idle != 15) {
      p->idle++;
    }
  }
  p->fill = fill;
  p->age = age;
  p->waiting = p->waiting + pushed - (p->waiting != 0 || pushed != 0);
  return 0;
}

/* registered state that the rule reads in cycle c */
struct view {
  int waiting;
  int read[3];
  int close[3];
  int two[2];
  int two_now;
  int zero;
  int stage[3];
  int close_slot;
  int ahead_six;
  int fresh_rd;
  int open;
  int idle_match;
};

static int pair(int level, int close, int two, int zero) {
  int sum = level + close + zero;
  if (!two && sum != 0) {
    sum--;
  }
  return sum;
}

/* the released bound on waiting_q at the new record's take, as the packer computes it */
static int released_bound(const struct view *v) {
  int level = v->waiting;
  if (v->read[2] && v->read[1]) {
    level += v->close[2];
    if (!v->read[0]) {
      level = pair(level, v->close[1], v->two[0], v->zero);
    } else {
      level += v->close[1];
    }
  } else if (v->read[2]) {
    level = pair(level, v->close[2], v->two[1], v->zero);
  } else if (v->read[1] && !v->read[0]) {
    level = pair(level, v->close[1], v->two[0], v->zero);
  } else if (v->read[1]) {
    level += v->close[1];
  }
  if (v->fresh_rd) {
    return level + (v->read[0] && v->close[0]) + v->close_slot;
  }
  if (v->read[0]) {
    int paired = level + v->close[0] + v->zero;
    if (v->two_now) {
      return paired;
    }
    return paired > 0 ? paired - 1 : 0;
  }
  return level;
}

/*
 * Revision 3's recount walks the slots of cycles c-3 to c and knows when the packet is closed: before
 * the first record if no packet is open or an idle close ends it in cycle c, and after a pair whose
 * empty slot meets an idle close of 0. An empty slot then drains a flit, and a pair's close counts once.
 */
static int drain(int level) {
  return level > 0 ? level - 1 : 0;
}

static int revision3_bound(const struct view *v, int credit_any) {
  int read[4] = {v->read[2], v->read[1], v->read[0], v->fresh_rd};
  int close[4] = {v->close[2], v->close[1], v->close[0], v->close_slot};
  int two[4] = {v->two[1], v->two[0], v->two_now, 0};
  int pair_zero[4] = {0, v->stage[2], v->stage[1], v->stage[0]};
  int level = v->waiting;
  int closed = 0;
  int slot = 0;
  if (!read[0]) {
    if (!v->open) {
      closed = 1;
      level = drain(level);
    } else if (v->idle_match) {
      closed = 1;
    }
    slot = 1;
  }
  while (slot < 4) {
    if (read[slot] && (slot == 3 || read[slot + 1])) {
      level += close[slot];
      closed = 0;
      slot++;
    } else if (read[slot]) {
      level += close[slot] || v->zero;
      if (!two[slot]) {
        level = drain(level);
      }
      closed = credit_any || pair_zero[slot + 1];
      slot += 2;
    } else {
      if (closed) {
        level = drain(level);
      }
      slot++;
    }
  }
  return level;
}

static int bound_of(int rule, const struct view *v) {
  int released = released_bound(v);
  int more;
  switch (rule) {
  case RELEASED:
    return released;
  case REVISION3:
  case ONE_LESS:
    more = revision3_bound(v, 0);
    break;
  default:
    more = revision3_bound(v, 1);
    break;
  }
  return more < released ? more : released;
}

struct result {
  long long states;
  long long admitted;
  long long skipped_late;
  long long skipped_close;
  long long below;
  long long overflow;
  long long tight;
  long long below_at;
  long long overflow_at;
  char first_below[400];
  char first_overflow[400];
};

static int settings_count;
static int settings_values[16];
static int idle_count;
static int idle_values[16];

static void describe(char *out, const struct slot *slots, const struct packer *p, const int *setting, int bound, int truth) {
  static const char kinds[] = "-12s";
  int n = 0;
  n += snprintf(out + n, 400 - n, "waiting %d, %s count %d fill %d age %d idle %d, settings %d %d %d %d, slots",
                p->waiting, p->open ? "open" : "closed", p->count, p->fill, p->age, p->idle,
                setting[0], setting[1], setting[2], setting[3]);
  for (int i = 0; i < 4; i++) {
    n += snprintf(out + n, 400 - n, " %c", kinds[slots[i].kind]);
    if (slots[i].kind == ONE || slots[i].kind == TWO) {
      n += snprintf(out + n, 400 - n, "%d%s", slots[i].granules, slots[i].close ? "c" : "");
    }
  }
  snprintf(out + n, 400 - n, ", bound %d, true %d", bound, truth);
}

/* the slot kinds and granules of cycles c-3 to c, in order */
static void check_slots(int rule, struct slot *slots, long long at, struct result *res) {
  int reads[4];
  int records = 0;
  for (int i = 0; i < 4; i++) {
    reads[i] = slots[i].kind == ONE || slots[i].kind == TWO;
    records += reads[i] && i < 3;
  }
  int close_sets = 1 << records;
  for (int close_set = 0; close_set < close_sets; close_set++) {
    int bit = 0;
    for (int i = 0; i < 3; i++) {
      slots[i].close = reads[i] ? (close_set >> bit++) & 1 : 0;
    }
    for (int waiting = 0; waiting < 4; waiting++)
    for (int open = 0; open < 2; open++)
    for (int count = open; count <= (open ? 7 : 0); count++)
    for (int fill = 0; fill <= (open ? 7 : 0); fill++)
    for (int age = 0; age <= (fill != 0); age++)
    for (int idle_index = 0; idle_index < (open ? idle_count : 1); idle_index++)
    for (int s0 = 0; s0 < settings_count; s0++)
    for (int s1 = 0; s1 < settings_count; s1++)
    for (int s2 = 0; s2 < settings_count; s2++)
    for (int s3 = 0; s3 < settings_count; s3++) {
      int setting[4] = {settings_values[s0], settings_values[s1], settings_values[s2], settings_values[s3]};
      struct packer start = {open, count, fill, age, waiting, open ? idle_values[idle_index] : 0};
      struct packer p = start;
      int late = 0;
      int ahead = ((open ? count : 0) + reads[0] + reads[1] + reads[2]) & 7;
      slots[3].close = reads[3] && ahead == 7;
      int closed_silently = 0;

      /* takes of cycles c to c+3; idle_close_q[3 - k] is the setting of cycle c+k */
      for (int k = 0; k < 4 && !late; k++) {
        int take = reads[k];
        int will_close = take && p.open && p.count == 7;
        if (will_close && !slots[k].close) {
          closed_silently = 1;
          break;
        }
        if (cycle(&p, take, slots[k].granules, setting[3 - k]) < 0) {
          late = 1;
        }
      }
      if (closed_silently) {
        res->skipped_close++;
        continue;
      }
      if (late) {
        res->skipped_late++;
        continue;
      }
      res->states++;

      /* what the rule reads in cycle c */
      struct view v;
      memset(&v, 0, sizeof v);
      v.waiting = waiting;
      v.read[2] = reads[0];
      v.read[1] = reads[1];
      v.read[0] = reads[2];
      v.fresh_rd = reads[3];
      v.close[2] = slots[0].close;
      v.close[1] = slots[1].close;
      v.close[0] = slots[2].close;
      v.two[1] = slots[0].kind == TWO;
      v.two[0] = slots[1].kind == TWO;
      v.two_now = slots[2].kind == TWO;
      for (int k = 0; k < 4; k++) {
        v.zero |= setting[k] == 0;
      }
      for (int k = 0; k < 3; k++) {
        v.stage[k] = setting[k] == 0;
      }
      v.close_slot = ahead == 7;
      v.open = open;
      v.idle_match = start.idle >= setting[3];
      v.ahead_six = ahead == 6;

      int bound = bound_of(rule, &v);
      int close_new = v.fresh_rd ? v.ahead_six : v.close_slot;
      int admitted = bound + close_new <= (rule == ONE_LESS ? 2 : 1);

      if (bound < p.waiting) {
        if (res->below++ == 0) {
          res->below_at = at;
          describe(res->first_below, slots, &start, setting, bound, p.waiting);
        }
      }
      if (bound == p.waiting) {
        res->tight++;
      }
      if (!admitted) {
        continue;
      }
      res->admitted++;

      /* a read in cycle c+1 is taken in cycle c+4, whatever its length */
      for (int granules = 2; granules <= 16; granules++) {
        int fill_after;
        int age_after;
        int pushed = plan_pushed(p.fill, p.age, !p.open, granules, p.open && p.count == 7, &fill_after, &age_after);
        if (p.waiting + pushed > 3) {
          if (res->overflow++ == 0) {
            res->overflow_at = at;
            describe(res->first_overflow, slots, &start, setting, bound, p.waiting);
          }
          break;
        }
      }
    }
  }
}

static struct slot (*sequences)[4];
static int sequence_count;

static void walk(int rule, struct slot *slots, int index, struct result *res) {
  if (index == 4) {
    sequences = realloc(sequences, (size_t)(sequence_count + 1) * sizeof *sequences);
    memcpy(sequences[sequence_count++], slots, 4 * sizeof *slots);
    return;
  }
  /* a read in cycle c is followed by the new read in c+1 only if it is a one-beat record */
  if (slots[index].kind == SECOND && index > 0) {
    walk(rule, slots, index + 1, res);
    return;
  }
  slots[index].kind = EMPTY;
  slots[index].granules = 0;
  walk(rule, slots, index + 1, res);
  if (index == 0) {
    slots[index].kind = SECOND;
    walk(rule, slots, index + 1, res);
  }
  for (int granules = 2; granules <= 8; granules++) {
    slots[index].kind = ONE;
    slots[index].granules = granules;
    walk(rule, slots, index + 1, res);
  }
  if (index < 3) {
    for (int granules = 9; granules <= 16; granules++) {
      slots[index].kind = TWO;
      slots[index].granules = granules;
      slots[index + 1].kind = SECOND;
      slots[index + 1].granules = 0;
      walk(rule, slots, index + 1, res);
    }
    slots[index + 1].kind = EMPTY;
  }
}

static int parse_list(const char *text, int *values) {
  int n = 0;
  char *copy = strdup(text);
  for (char *word = strtok(copy, ","); word && n < 16; word = strtok(NULL, ",")) {
    char *end;
    long value = strtol(word, &end, 10);
    if (*end != '\0' || value < 0 || value > 15) {
      fprintf(stderr, "bad value '%s' in list '%s'\n", word, text);
      exit(2);
    }
    values[n++] = (int)value;
  }
  free(copy);
  return n;
}

/* the recount's verdict for every input of rtx_read_recount, one line each, for its unit test */
static void write_table(void) {
  for (int bits = 0; bits < (1 << 19); bits++) {
    struct view v;
    memset(&v, 0, sizeof v);
    int b = bits;
    v.waiting = b & 3;
    b >>= 2;
    int slot_read = b & 15;
    b >>= 4;
    int slot_close = b & 15;
    b >>= 4;
    int slot_two = b & 7;
    b >>= 3;
    int pair_zero = b & 3;
    b >>= 2;
    v.zero = b & 1;
    v.open = (b >> 1) & 1;
    v.idle_match = (b >> 2) & 1;
    int close_new = (b >> 3) & 1;
    v.read[2] = slot_read & 1;
    v.read[1] = (slot_read >> 1) & 1;
    v.read[0] = (slot_read >> 2) & 1;
    v.fresh_rd = (slot_read >> 3) & 1;
    v.close[2] = slot_close & 1;
    v.close[1] = (slot_close >> 1) & 1;
    v.close[0] = (slot_close >> 2) & 1;
    v.close_slot = (slot_close >> 3) & 1;
    v.two[1] = slot_two & 1;
    v.two[0] = (slot_two >> 1) & 1;
    v.two_now = (slot_two >> 2) & 1;
    v.stage[2] = pair_zero & 1;
    v.stage[1] = (pair_zero >> 1) & 1;
    printf("%05x %d\n", bits, revision3_bound(&v, 0) + close_new <= 1);
  }
}

int main(int argc, char **argv) {
  if (argc == 2 && strcmp(argv[1], "table") == 0) {
    write_table();
    return 0;
  }
  if (argc != 4) {
    fprintf(stderr, "usage: %s RULE SETTINGS IDLE_AGES   (RULE one of released revision3 one_less partial_credit;\n"
                    "       SETTINGS and IDLE_AGES comma lists such as 0,1,2,3,4,5)\n", argv[0]);
    return 2;
  }
  int rule = -1;
  for (int i = 0; i < RULES; i++) {
    if (strcmp(argv[1], rule_names[i]) == 0) {
      rule = i;
    }
  }
  if (rule < 0) {
    fprintf(stderr, "unknown rule '%s'\n", argv[1]);
    return 2;
  }
  settings_count = parse_list(argv[2], settings_values);
  idle_count = parse_list(argv[3], idle_values);
  if (settings_count == 0 || idle_count == 0) {
    fprintf(stderr, "empty settings or idle age list\n");
    return 2;
  }

  struct result res;
  memset(&res, 0, sizeof res);
  struct slot slots[4];
  memset(slots, 0, sizeof slots);
  walk(rule, slots, 0, &res);

  #pragma omp parallel
  {
    struct result own;
    memset(&own, 0, sizeof own);
    #pragma omp for schedule(dynamic, 16)
    for (int i = 0; i < sequence_count; i++) {
      struct slot copy[4];
      memcpy(copy, sequences[i], sizeof copy);
      check_slots(rule, copy, i, &own);
    }
    #pragma omp critical
    {
      res.states += own.states;
      res.admitted += own.admitted;
      res.skipped_late += own.skipped_late;
      res.skipped_close += own.skipped_close;
      res.tight += own.tight;
      /* the first failure in the order of the slot sequences, whatever the threads */
      if (own.below && (!res.below || own.below_at < res.below_at)) {
        res.below_at = own.below_at;
        memcpy(res.first_below, own.first_below, sizeof res.first_below);
      }
      if (own.overflow && (!res.overflow || own.overflow_at < res.overflow_at)) {
        res.overflow_at = own.overflow_at;
        memcpy(res.first_overflow, own.first_overflow, sizeof res.first_overflow);
      }
      res.below += own.below;
      res.overflow += own.overflow;
    }
  }
  printf("%d slot sequences of cycles c-3 to c\n", sequence_count);

  printf("rule %s: %lld states, %lld admitted, %lld with the bound equal to the true count, "
         "%lld left out as late takes, %lld as closes without the may-close flag\n",
         rule_names[rule], res.states, res.admitted, res.tight, res.skipped_late, res.skipped_close);
  if (res.states == 0) {
    printf("FAIL no state was checked\n");
    return 1;
  }
  int failed = 0;
  if (res.below) {
    printf("FAIL bound below the true count in %lld states, first: %s\n", res.below, res.first_below);
    failed = 1;
  }
  if (res.overflow) {
    printf("FAIL admitted read does not fit at its take in %lld states, first: %s\n", res.overflow, res.first_overflow);
    failed = 1;
  }
  if (!failed) {
    printf("PASS rule %s\n", rule_names[rule]);
  }
  return failed;
}
